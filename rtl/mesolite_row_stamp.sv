// Pins every unpinned entry of a row left from the other epoch.
module mesolite_row_stamp
  import mesolite_pkg::*;
(
  input  logic         enable,
  input  logic         epoch,
  input  logic [11:0]  member,
  input  logic [255:0] row,
  output logic [255:0] stamped_row,
  output logic         changed
);

  logic [WAYS-1:0] stamp;

  for (genvar w = 0; w < WAYS; w++) begin : way
    entry_t entry;
    entry_t stamped;

    assign entry = row[32*w +: 32];
    assign stamp[w] = enable & entry.valid & ~entry.pinned & (entry.epoch != epoch);

    always_comb begin
      stamped = entry;
      if (stamp[w]) begin
        stamped.pinned = 1'b1;
        stamped.member = member;
      end
    end

    assign stamped_row[32*w +: 32] = stamped;
  end

  assign changed = |stamp;

endmodule
