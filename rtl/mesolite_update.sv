// UPDATE and OUT stages: result word, set-overflow event and result registers.
module mesolite_update
  import mesolite_pkg::*;
(
  input  logic        clk,
  input  logic        rst_i,
  input  match_op_t   match_op,
  output logic        rsp_valid,
  output logic [63:0] rsp_data,
  output logic        overflow_valid,
  output logic [10:0] overflow_set,
  output logic        update_migrating,
  output logic        out_migrating
);

  // MEMBER AND SOURCE
  logic        row_op;
  logic [11:0] member;
  logic [1:0]  source;

  assign row_op = (match_op.kind == KIND_LOOKUP) | (match_op.kind == KIND_CLOSE);

  always_comb begin
    if (match_op.hit && match_op.entry.pinned) begin
      member = match_op.entry.member;
      source = SRC_ENTRY;
    end else if (match_op.hit && (match_op.entry.epoch == match_op.epoch)) begin
      member = match_op.member_low;
      source = SRC_NEW;
    end else if (match_op.hit) begin
      member = match_op.member_high;
      source = SRC_OLD;
    end else if (match_op.migrating && !(match_op.new_flow && (match_op.kind == KIND_LOOKUP))) begin
      member = match_op.member_high;
      source = SRC_OLD;
    end else begin
      member = match_op.member_low;
      source = SRC_NEW;
    end
  end

  // STATUS AND DATA
  logic [3:0]  status;
  logic [31:0] data;
  logic        set_full;

  assign set_full = (match_op.kind == KIND_LOOKUP) & match_op.new_flow & ~match_op.hit & ~match_op.free_way;

  always_comb begin
    case (match_op.kind)
      KIND_LOOKUP: begin
        if (match_op.hit) begin
          status = ST_HIT;
        end else if (!match_op.new_flow) begin
          status = ST_MISS;
        end else if (match_op.free_way) begin
          status = ST_INSERTED;
        end else begin
          status = ST_SET_FULL;
        end
        data = {20'b0, member};
      end
      KIND_CLOSE: begin
        status = match_op.hit ? ST_CLOSED : ST_CLOSE_MISS;
        data = {20'b0, member};
      end
      KIND_ANSWER: begin
        status = match_op.status;
        data = match_op.data;
      end
      KIND_MEMBER_READ: begin
        status = ST_DONE;
        data = {4'b0, match_op.member_high, 4'b0, match_op.member_low};
      end
      KIND_ENTRY_READ: begin
        status = ST_DONE;
        data = match_op.entry;
      end
      default: begin
        status = match_op.status;
        data = '0;
      end
    endcase
  end

  // UPDATE REGISTER
  logic        update_valid;
  logic [63:0] update_data;

  always_ff @(posedge clk) begin
    if (rst_i) begin
      update_valid <= 1'b0;
      overflow_valid <= 1'b0;
      update_migrating <= 1'b0;
    end else begin
      update_valid <= match_op.valid;
      overflow_valid <= match_op.valid & set_full;
      update_migrating <= match_op.valid & match_op.migrating;
    end
  end

  always_ff @(posedge clk) begin
    update_data <= {match_op.tag, status, row_op ? source : SRC_NONE, row_op & match_op.hit, 9'b0, data};
    overflow_set <= match_op.bucket;
  end

  // OUT REGISTER
  always_ff @(posedge clk) begin
    if (rst_i) begin
      rsp_valid <= 1'b0;
      out_migrating <= 1'b0;
    end else begin
      rsp_valid <= update_valid;
      out_migrating <= update_migrating;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= update_data;
  end

endmodule
