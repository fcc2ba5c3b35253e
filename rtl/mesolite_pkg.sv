// Shared constants, packet fields and the hash-stage operation of Mesolite-SPR.
package mesolite_pkg;

  // REQUEST OPCODES
  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_CLOSE  = 2'd1;
  localparam logic [1:0] OP_CONFIG = 2'd2;

  // CONFIGURATION COMMANDS
  localparam logic [3:0] CMD_DESC_WRITE   = 4'd0;
  localparam logic [3:0] CMD_DESC_READ    = 4'd1;
  localparam logic [3:0] CMD_MEMBER_WRITE = 4'd2;
  localparam logic [3:0] CMD_MEMBER_READ  = 4'd3;
  localparam logic [3:0] CMD_MIGRATE      = 4'd4;
  localparam logic [3:0] CMD_ENTRY_READ   = 4'd5;
  localparam logic [3:0] CMD_STATUS_READ  = 4'd6;

  // RESULT STATUS
  localparam logic [3:0] ST_HIT        = 4'd0;
  localparam logic [3:0] ST_MISS       = 4'd1;
  localparam logic [3:0] ST_INSERTED   = 4'd2;
  localparam logic [3:0] ST_SET_FULL   = 4'd3;
  localparam logic [3:0] ST_CLOSED     = 4'd4;
  localparam logic [3:0] ST_CLOSE_MISS = 4'd5;
  localparam logic [3:0] ST_DONE       = 4'd8;
  localparam logic [3:0] ST_BUSY       = 4'd9;
  localparam logic [3:0] ST_ERROR      = 4'd10;

  // MEMBER SOURCE
  localparam logic [1:0] SRC_NONE  = 2'd0;
  localparam logic [1:0] SRC_ENTRY = 2'd1;
  localparam logic [1:0] SRC_NEW   = 2'd2;
  localparam logic [1:0] SRC_OLD   = 2'd3;

  // EVENT TYPES
  localparam logic [3:0] EVT_WALK_DONE    = 4'd1;
  localparam logic [3:0] EVT_SET_OVERFLOW = 4'd2;
  localparam logic [3:0] EVT_WALK_STALLED = 4'd3;

  // SIZES
  localparam int BANKS         = 8;
  localparam int ROW_BITS      = 256;
  localparam int WAYS          = 8;
  localparam int LOOKUP_ENTRIES = 16;
  localparam int CURSOR_ENTRIES = 4;

  // ENTRY FIELDS
  localparam int ENTRY_VALID  = 31;
  localparam int ENTRY_PINNED = 30;
  localparam int ENTRY_EPOCH  = 29;

  // DESCRIPTOR
  typedef struct packed {
    logic        enable;
    logic [10:0] base;
    logic [3:0]  size;
    logic        sel;
    logic        epoch;
    logic        migrating;
  } descriptor_t;

  // HASH STAGE OPERATION
  // Kind of work the lookup lane does for the operation.
  typedef enum logic [2:0] {
    KIND_LOOKUP       = 3'd0,  // lookup or new-flow lookup
    KIND_CLOSE        = 3'd1,
    KIND_ANSWER       = 3'd2,  // answer fully formed at HASH (status and data)
    KIND_MEMBER_WRITE = 3'd3,
    KIND_MEMBER_READ  = 3'd4,
    KIND_ENTRY_READ   = 3'd5,
    KIND_MIGRATE      = 3'd6   // accepted migrate; starts the walk when it leaves UPDATE
  } kind_t;

  typedef struct packed {
    kind_t       kind;
    logic        new_flow;
    logic [6:0]  path;
    logic [15:0] tag;
    logic [10:0] hash_offset;   // CRC bits [10:0]
    logic [15:0] signature;     // CRC bits [31:16]
    descriptor_t desc;          // path's descriptor as read at HASH, after a migrate's flip
    logic        path_ok;       // path below PATHS and enabled
    logic        table_select;  // member commands: key[91]
    logic [10:0] cfg_bucket;    // member and entry commands: key[90:80]
    logic [2:0]  cfg_way;       // ENTRY_READ: key[79:77]
    logic [47:0] cfg_members;   // MEMBER_WRITE: key[47:0]
    logic [3:0]  answer_status; // KIND_ANSWER, and MEMBER_WRITE and MIGRATE when accepted (DONE)
    logic [31:0] answer_data;   // KIND_ANSWER
  } hash_op_t;

  // FRONT END
  localparam int RECEIVER_ENTRIES = 8;
  localparam int EVENT_ENTRIES    = 4;
  localparam int STALL_CYCLES     = 4096;   // cycles without progress before WALK_STALLED

  // STATUS REGISTERS
  localparam logic [3:0] REG_STATE          = 4'd0;
  localparam logic [3:0] REG_OVERFLOW_DROPS = 4'd1;
  localparam logic [3:0] REG_BUBBLES        = 4'd2;

  // REQUEST AS KEPT BY THE RECEIVER
  // Packet bits [117:112] are ignored and not stored.
  typedef struct packed {
    logic [1:0]  opcode;
    logic        new_flow;
    logic [6:0]  path;
    logic [15:0] tag;
    logic [95:0] key;
  } request_t;

  // CORE
  localparam int QUEUE_ENTRIES = LOOKUP_ENTRIES + CURSOR_ENTRIES;

  typedef struct packed {
    logic        valid;
    logic        pinned;
    logic        epoch;
    logic [15:0] signature;
    logic [11:0] member;
    logic        zero;
  } entry_t;

  // Lookup-lane operation from ADDR to READ.
  typedef struct packed {
    logic        valid;
    kind_t       kind;
    logic        new_flow;
    logic        reads_row;     // reads its affinity set
    logic        may_write;     // new-flow lookup, close or stamping lookup
    logic        stamp;         // took over a waiting bucket of the walk
    logic        follows;       // same bucket as the lookup one ahead, reads neither bank nor members
    logic [15:0] tag;
    logic [15:0] signature;
    logic        sel;
    logic        epoch;
    logic        migrating;
    logic [3:0]  size;          // MIGRATE: range size
    logic [10:0] bucket;        // set, member bucket, or MIGRATE range base
    logic        table_select;
    logic [2:0]  way;
    logic [3:0]  status;
    logic [31:0] data;
  } lane_op_t;

  // Lookup-lane operation in the MATCH register.
  typedef struct packed {
    logic        valid;
    kind_t       kind;
    logic        new_flow;
    logic        reads_row;
    logic        stamp;
    logic        sel;
    logic        epoch;
    logic        migrating;
    logic [3:0]  size;
    logic [15:0] tag;
    logic [10:0] bucket;
    logic        hit;
    logic        free_way;
    entry_t      entry;         // hit entry, or the way read by ENTRY_READ
    logic [11:0] member_high;   // old member, or MEMBER_READ lane 2h+1
    logic [11:0] member_low;    // new member, or MEMBER_READ lane 2h
    logic [3:0]  status;
    logic [31:0] data;
  } match_op_t;

endpackage
