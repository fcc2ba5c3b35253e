// HASH stage: hash, descriptor read, decode and configuration decisions.
module mesolite_hash_stage
  import mesolite_pkg::*;
#(
  parameter int PATHS = 64
) (
  input  logic        clk,
  input  logic        rst_i,
  input  logic        scan_en,
  input  logic        clear_done,
  input  logic        hold,
  input  logic        request_valid,
  input  request_t    request,
  output logic [6:0]  read_path,
  input  descriptor_t path_desc,
  output logic        desc_write,
  output descriptor_t desc_write_data,
  output logic        migrate_accept,
  output descriptor_t migrate_desc,
  input  logic        walk_active,
  input  logic        walk_pending,
  input  logic [6:0]  walk_path,
  input  logic [10:0] walk_base,
  input  logic [3:0]  walk_size,
  input  logic        walk_sel,
  input  logic        migrate_busy,
  input  logic [2:0]  event_count,
  input  logic [11:0] walk_progress,
  input  logic        walk_stalled,
  input  logic [15:0] overflow_drops,
  output logic        hash_valid,
  output hash_op_t    hash_op
);

  // HASH
  logic [31:0] crc;

  mesolite_crc32c hash (
    .key (request.key),
    .crc (crc)
  );

  // COMMAND FIELDS
  logic [3:0]  command;
  logic        field_table;
  logic [10:0] field_bucket;
  logic [3:0]  field_size;
  logic [3:0]  field_register;

  assign command = request.key[95:92];
  assign field_table = request.key[91];
  assign field_bucket = request.key[90:80];
  assign field_size = request.key[79:76];
  assign field_register = request.key[91:88];

  // DESCRIPTOR OF THE PATH
  logic path_in_range;
  logic path_ok;

  assign read_path = request.path;
  assign path_in_range = ({1'b0, request.path} < 8'(PATHS));
  assign path_ok = path_desc.enable;

  assign migrate_desc.enable = path_desc.enable;
  assign migrate_desc.base = path_desc.base;
  assign migrate_desc.size = path_desc.size;
  assign migrate_desc.sel = ~path_desc.sel;
  assign migrate_desc.epoch = ~path_desc.epoch;
  assign migrate_desc.migrating = 1'b1;

  assign desc_write_data.enable = request.key[91];
  assign desc_write_data.base = request.key[90:80];
  assign desc_write_data.size = field_size;
  assign desc_write_data.sel = request.key[75];
  assign desc_write_data.epoch = request.key[74];
  assign desc_write_data.migrating = 1'b0;

  // MEMBER WRITE INTO THE WALKING PATH'S OLD TABLE
  // The four buckets of one word differ only in bits [2:1].
  logic [10:0] walk_mask;
  logic        member_write_busy;

  assign walk_mask = (11'd1 << walk_size) - 11'd1;
  assign member_write_busy = walk_active & (field_table == ~walk_sel) & (((field_bucket ^ walk_base) & ~walk_mask & 11'b11111111001) == '0);

  // STATUS REGISTERS
  logic [31:0] state_word;
  logic [15:0] bubbles;

  assign state_word = {walk_active, walk_pending, walk_path, event_count, 7'b0, walk_stalled, walk_progress};

  // DECODE
  kind_t       kind;
  logic [3:0]  status;
  logic [31:0] data;
  logic        write_decided;
  logic        migrate_decided;
  logic        walk_refused;

  always_comb begin
    kind = KIND_ANSWER;
    status = ST_ERROR;
    data = '0;
    write_decided = 1'b0;
    migrate_decided = 1'b0;
    walk_refused = 1'b0;
    case (request.opcode)
      OP_LOOKUP: begin
        if (path_ok) begin
          kind = KIND_LOOKUP;
        end
      end
      OP_CLOSE: begin
        if (path_ok) begin
          kind = KIND_CLOSE;
        end
      end
      OP_CONFIG: begin
        case (command)
          CMD_DESC_WRITE: begin
            if (path_in_range & (field_size <= 4'd11) & ~path_desc.migrating) begin
              status = ST_DONE;
              write_decided = 1'b1;
            end
          end
          CMD_DESC_READ: begin
            if (path_in_range) begin
              status = ST_DONE;
              data = {13'b0, path_desc};
            end
          end
          CMD_MEMBER_WRITE: begin
            if (member_write_busy) begin
              status = ST_BUSY;
              walk_refused = 1'b1;
            end else begin
              kind = KIND_MEMBER_WRITE;
              status = ST_DONE;
            end
          end
          CMD_MEMBER_READ: begin
            kind = KIND_MEMBER_READ;
            status = ST_DONE;
          end
          CMD_MIGRATE: begin
            if (!path_ok) begin
              status = ST_ERROR;
            end else if (migrate_busy) begin
              status = ST_BUSY;
              walk_refused = walk_active;
            end else begin
              kind = KIND_MIGRATE;
              status = ST_DONE;
              migrate_decided = 1'b1;
            end
          end
          CMD_ENTRY_READ: begin
            kind = KIND_ENTRY_READ;
            status = ST_DONE;
          end
          CMD_STATUS_READ: begin
            case (field_register)
              REG_STATE: begin
                status = ST_DONE;
                data = state_word;
              end
              REG_OVERFLOW_DROPS: begin
                status = ST_DONE;
                data = {16'b0, overflow_drops};
              end
              REG_BUBBLES: begin
                status = ST_DONE;
                data = {16'b0, bubbles};
              end
              default: begin
                status = ST_ERROR;
              end
            endcase
          end
          default: begin
            status = ST_ERROR;
          end
        endcase
      end
      default: begin
        status = ST_ERROR;
      end
    endcase
  end

  // DESCRIPTOR CHANGES
  // Both take effect at the edge that loads HASH, so the next packet
  // already reads the new descriptor.
  logic taken;

  assign taken = request_valid & ~hold;
  assign desc_write = taken & write_decided;
  assign migrate_accept = taken & migrate_decided;

  // HASH REGISTER
  // An answer refused because a walk runs carries the migrating bit, so
  // that the walk's WALK_DONE waits for it like any result that read the bit.
  hash_op_t next_op;

  always_comb begin
    next_op.kind = kind;
    next_op.new_flow = request.new_flow & (request.opcode == OP_LOOKUP);
    next_op.path = request.path;
    next_op.tag = request.tag;
    next_op.hash_offset = crc[10:0];
    next_op.signature = crc[31:16];
    next_op.desc = migrate_decided ? migrate_desc : path_desc;
    next_op.desc.migrating = next_op.desc.migrating | walk_refused;
    next_op.path_ok = path_ok;
    next_op.table_select = field_table;
    next_op.cfg_bucket = field_bucket;
    next_op.cfg_way = request.key[79:77];
    next_op.cfg_members = request.key[47:0];
    next_op.answer_status = status;
    next_op.answer_data = data;
  end

  logic gated_clk;

  mesolite_clock_gate gate (
    .clk         (clk),
    .enable      (taken | rst_i),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    hash_op <= next_op;
  end

  always_ff @(posedge clk) begin
    if (rst_i) begin
      hash_valid <= 1'b0;
    end else if (!hold) begin
      hash_valid <= request_valid;
    end
  end

  // BUBBLES
  mesolite_saturating_counter #(
    .WIDTH (16)
  ) bubble_counter (
    .clk       (clk),
    .rst_i     (rst_i),
    .scan_en   (scan_en),
    .increment (hold & clear_done & hash_valid),
    .count     (bubbles)
  );

endmodule
