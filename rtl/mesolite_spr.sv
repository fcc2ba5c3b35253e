// Mesolite-SPR flow-affinity engine.
module mesolite_spr
  import mesolite_pkg::*;
#(
  parameter int PATHS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic [127:0] req_data,
  output logic         req_credit,
  output logic         rsp_valid,
  output logic [63:0]  rsp_data,
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [15:0]  evt_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // RESET
  logic rst_i;

  mesolite_reset reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst_i (rst_i)
  );

  // RECEIVER
  logic     hold;
  logic     clear_done;
  logic     request_valid;
  request_t request;

  mesolite_receiver receiver (
    .clk           (clk),
    .rst_i         (rst_i),
    .scan_en       (scan_en),
    .clear_done    (clear_done),
    .hold          (hold),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .req_credit    (req_credit),
    .request_valid (request_valid),
    .request       (request)
  );

  // DESCRIPTORS
  logic [6:0]  read_path;
  descriptor_t path_desc;
  logic        desc_write;
  descriptor_t desc_write_data;
  logic        migrate_accept;
  descriptor_t migrate_desc;
  logic        walk_finished;
  logic [6:0]  walk_path;

  mesolite_descriptors #(
    .PATHS (PATHS)
  ) descriptors (
    .clk          (clk),
    .rst_i        (rst_i),
    .scan_en      (scan_en),
    .read_path    (read_path),
    .read_desc    (path_desc),
    .write_enable (desc_write | migrate_accept),
    .write_path   (request.path),
    .write_desc   (migrate_accept ? migrate_desc : desc_write_data),
    .clear_enable (walk_finished),
    .clear_path   (walk_path)
  );

  // HASH STAGE
  logic        hash_valid;
  hash_op_t    hash_op;
  logic        walk_active;
  logic        walk_pending;
  logic [10:0] walk_base;
  logic [3:0]  walk_size;
  logic        walk_sel;
  logic        migrate_busy;
  logic [2:0]  event_count;
  logic [11:0] walk_progress;
  logic        walk_stalled;
  logic [15:0] overflow_drops;

  mesolite_hash_stage #(
    .PATHS (PATHS)
  ) hash_stage (
    .clk             (clk),
    .rst_i           (rst_i),
    .scan_en         (scan_en),
    .clear_done      (clear_done),
    .hold            (hold),
    .request_valid   (request_valid),
    .request         (request),
    .read_path       (read_path),
    .path_desc       (path_desc),
    .desc_write      (desc_write),
    .desc_write_data (desc_write_data),
    .migrate_accept  (migrate_accept),
    .migrate_desc    (migrate_desc),
    .walk_active     (walk_active),
    .walk_pending    (walk_pending),
    .walk_path       (walk_path),
    .walk_base       (walk_base),
    .walk_size       (walk_size),
    .walk_sel        (walk_sel),
    .migrate_busy    (migrate_busy),
    .event_count     (event_count),
    .walk_progress   (walk_progress),
    .walk_stalled    (walk_stalled),
    .overflow_drops  (overflow_drops),
    .hash_valid      (hash_valid),
    .hash_op         (hash_op)
  );

  // WALK STATE
  logic mig_in_flight;
  logic event_space;
  logic walk_event_queued;
  logic walk_advance;
  logic walk_push;
  logic stall_push;

  mesolite_walk_state walk_state (
    .clk               (clk),
    .rst_i             (rst_i),
    .scan_en           (scan_en),
    .migrate_accept    (migrate_accept),
    .migrate_path      (request.path),
    .migrate_desc      (migrate_desc),
    .walk_finished     (walk_finished),
    .walk_advance      (walk_advance),
    .hash_migrating    (hash_valid & hash_op.desc.migrating),
    .mig_in_flight     (mig_in_flight),
    .event_space       (event_space),
    .walk_event_queued (walk_event_queued),
    .walk_active       (walk_active),
    .walk_pending      (walk_pending),
    .walk_path         (walk_path),
    .walk_base         (walk_base),
    .walk_size         (walk_size),
    .walk_sel          (walk_sel),
    .walk_push         (walk_push),
    .stall_push        (stall_push),
    .walk_stalled      (walk_stalled),
    .migrate_busy      (migrate_busy)
  );

  // EVENTS
  logic        overflow_valid;
  logic [10:0] overflow_set;

  mesolite_event_fifo event_fifo (
    .clk               (clk),
    .rst_i             (rst_i),
    .scan_en           (scan_en),
    .walk_push         (walk_push),
    .stall_push        (stall_push),
    .walk_path         (walk_path),
    .overflow_valid    (overflow_valid),
    .overflow_set      (overflow_set),
    .evt_ready         (evt_ready),
    .evt_valid         (evt_valid),
    .evt_data          (evt_data),
    .event_space       (event_space),
    .walk_event_queued (walk_event_queued),
    .event_count       (event_count),
    .overflow_drops    (overflow_drops)
  );

  // CORE
  mesolite_core #(
    .PATHS (PATHS)
  ) core (
    .clk            (clk),
    .rst_i          (rst_i),
    .scan_en        (scan_en),
    .hash_valid     (hash_valid),
    .hash_op        (hash_op),
    .migrate_accept (migrate_accept),
    .hold           (hold),
    .clear_done     (clear_done),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .overflow_valid (overflow_valid),
    .overflow_set   (overflow_set),
    .walk_finished  (walk_finished),
    .mig_in_flight  (mig_in_flight),
    .walk_advance   (walk_advance),
    .walk_progress  (walk_progress)
  );

endmodule
