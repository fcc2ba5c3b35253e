// Request port registers, receiver FIFO and credit return.
module mesolite_receiver
  import mesolite_pkg::*;
(
  input  logic         clk,
  input  logic         rst_i,
  input  logic         scan_en,
  input  logic         clear_done,
  input  logic         hold,
  input  logic         req_valid,
  input  logic [127:0] req_data,
  output logic         req_credit,
  output logic         request_valid,  // offered to HASH
  output request_t     request
);

  localparam int POINTER_BITS = $clog2(RECEIVER_ENTRIES);

  // PORT REGISTERS
  logic     port_valid;
  request_t port_request;

  always_ff @(posedge clk) begin
    if (rst_i) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= req_valid & clear_done;
    end
  end

  always_ff @(posedge clk) begin
    port_request.opcode   <= req_data[127:126];
    port_request.new_flow <= req_data[125];
    port_request.path     <= req_data[124:118];
    port_request.tag      <= req_data[111:96];
    port_request.key      <= req_data[95:0];
  end

  // FIFO CONTROL
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    empty;
  logic                    full;
  logic                    bypass;
  logic                    push;
  logic                    pop;
  logic                    taken;

  assign empty = (count == '0);
  assign full = (count == (POINTER_BITS+1)'(RECEIVER_ENTRIES));
  assign bypass = port_valid & empty & ~hold;
  assign pop = ~empty & ~hold;

  // A request that finds the FIFO full was sent without a credit and is lost.
  assign push = port_valid & ~bypass & (~full | pop);

  assign taken = request_valid & ~hold;

  always_ff @(posedge clk) begin
    if (rst_i) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + push - pop;
    end
  end

  // FIFO ENTRIES
  request_t entries [RECEIVER_ENTRIES];

  for (genvar e = 0; e < RECEIVER_ENTRIES; e++) begin : entry
    logic entry_write;
    logic gated_clk;

    assign entry_write = push & (write_pointer == POINTER_BITS'(e));

    mesolite_clock_gate gate (
      .clk         (clk),
      .enable      (entry_write | rst_i),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    request_t stored;

    always_ff @(posedge gated_clk) begin
      stored <= port_request;
    end

    assign entries[e] = stored;
  end

  // OFFER TO HASH
  assign request_valid = port_valid | ~empty;
  assign request = empty ? port_request : entries[read_pointer];

  // CREDITS
  // Eight credits are owed from reset and go out one a cycle once clearing
  // has finished, then one for each request that moves into HASH.
  logic [3:0] credits_owed;
  logic       credit_send;

  assign credit_send = clear_done & ((credits_owed != '0) | taken);

  always_ff @(posedge clk) begin
    if (rst_i) begin
      credits_owed <= 4'(RECEIVER_ENTRIES);
      req_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + taken - credit_send;
      req_credit <= credit_send;
    end
  end

endmodule
