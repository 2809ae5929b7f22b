// ---------------------------------------------------------------------------
// luque_pkg.sv : shared types and constants of Luque-ARS
// ---------------------------------------------------------------------------

package luque_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int TAGS      = 2048;
  localparam int BANKS     = 8;
  localparam int ROWS      = 256;
  localparam int CPL_DEPTH = 256;
  localparam int SEQ_BITS  = 6;
  localparam int SOURCES   = 6;
  localparam int EV_DEPTH  = 4;

  typedef logic [10:0]         tag_t;
  typedef logic [7:0]          row_t;
  typedef logic [2:0]          bank_t;
  typedef logic [15:0]         chmask_t;
  typedef logic [1:0]          epoch_t;
  typedef logic [7:0]          cpl_idx_t;
  typedef logic [SEQ_BITS-1:0] seq_t;

  // ==========================================================================
  // Update sources, in same-edge order
  // ==========================================================================
  localparam int SRC_FETCH = 0;
  localparam int SRC_FLASH = 1;
  localparam int SRC_XFER  = 2;
  localparam int SRC_CIN   = 3;
  localparam int SRC_HP0   = 4;
  localparam int SRC_HP1   = 5;

  // ==========================================================================
  // Link field codes
  // ==========================================================================
  localparam logic [3:0] OP_ABORT_TAG  = 4'd1;
  localparam logic [3:0] OP_ABORT_ID   = 4'd2;
  localparam logic [3:0] OP_CTRL_RESET = 4'd3;
  localparam logic [3:0] OP_PREEMPT    = 4'd4;

  localparam logic [3:0] EV_FETCHED    = 4'd1;
  localparam logic [3:0] EV_CH_START   = 4'd1;
  localparam logic [3:0] EV_CH_DONE    = 4'd2;
  localparam logic [3:0] EV_XFER_START = 4'd1;

  typedef enum logic [1:0] {
    STAGE_FETCH = 2'd0,
    STAGE_FLASH = 2'd1,
    STAGE_XFER  = 2'd2
  } stage_e;

  localparam logic [14:0] STATUS_ABORTED = 15'h0007;

  // ==========================================================================
  // Tag entry, the low bits of one 128-bit bank word
  // ==========================================================================
  typedef struct packed {
    logic        valid;
    logic        owner;
    logic [9:0]  sqid;
    logic [15:0] cid;
    logic [9:0]  nsid;
    stage_e      stage;
    chmask_t     mask;
    chmask_t     fenced;
    logic        fence_seen;
    chmask_t     started;
  } entry_t;

  localparam int ENTRY_BITS = $bits(entry_t);

  // ==========================================================================
  // Updates to a bank lane
  // ==========================================================================
  typedef enum logic [2:0] {
    UPD_FETCH    = 3'd0,
    UPD_CH_START = 3'd1,
    UPD_CH_DONE  = 3'd2,
    UPD_XFER     = 3'd3,
    UPD_LOOKUP   = 3'd4,
    UPD_ABORT    = 3'd5
  } upd_kind_e;

  typedef struct packed {
    upd_kind_e   kind;
    tag_t        tag;
    logic        owner;
    logic [9:0]  sqid;
    logic [15:0] cid;
    logic [9:0]  nsid;
    chmask_t     mask;
    cpl_idx_t    idx;
  } update_t;

  // ==========================================================================
  // Sweep requests
  // ==========================================================================
  typedef enum logic [1:0] {
    SWEEP_ID      = 2'd0,
    SWEEP_RESET   = 2'd1,
    SWEEP_PREEMPT = 2'd2
  } sweep_kind_e;

  typedef struct packed {
    logic        valid;
    logic        owner;
    logic [9:0]  sqid;
    logic [15:0] cid;
    logic [9:0]  nsid;
  } key_t;

  typedef struct packed {
    sweep_kind_e kind;
    logic        port;
    key_t        key;
    key_t        care;
  } sweep_req_t;

  // ==========================================================================
  // Fence requests from the sweep and the lanes
  // ==========================================================================
  typedef struct packed {
    tag_t        tag;
    chmask_t     mask;
    chmask_t     prior;
    stage_e      stage;
  } fence_req_t;

  // ==========================================================================
  // Completion made for an aborted command
  // ==========================================================================
  typedef struct packed {
    logic        port;
    logic [9:0]  sqid;
    logic [15:0] cid;
  } made_cpl_t;

  // ==========================================================================
  // Key of an entry, for sweep comparison
  // ==========================================================================
  function automatic key_t entry_key(entry_t entry);
    key_t key;
    key.valid = entry.valid;
    key.owner = entry.owner;
    key.sqid  = entry.sqid;
    key.cid   = entry.cid;
    key.nsid  = entry.nsid;
    return key;
  endfunction

  function automatic logic key_match(key_t key, key_t care, key_t probe);
    return ((key ^ probe) & care) == '0;
  endfunction

endpackage
