// Coalescer shared definitions

package ack_pkg;

  // sizes
  localparam int QUEUE_DEPTH = 22;
  localparam int EVT_DEPTH = 8;
  localparam int FORCE_WAIT = 2048;

  // field widths
  localparam int FLOW_W = 12;
  localparam int PSN_W = 24;
  localparam int LEN_W = 16;
  localparam int BYTES_W = 20;
  localparam int MARKS_W = 8;
  localparam int TICK_W = 8;
  localparam int ENTRY_W = 8;
  localparam int GROUP_W = 5;
  localparam int SLICE_FLOW_W = 10;

  // slice organization
  localparam int SLICES = 4;
  localparam int BANKS = 4;
  localparam int ENTRIES = 256;
  localparam int GROUPS = 32;
  localparam int GROUP_ENTRIES = 8;
  localparam int MAP_WORD = 32;

  // link widths
  localparam int DESC_W = 64;
  localparam int REC_W = 64;
  localparam int SLICE_DESC_W = 52;
  localparam int EVT_W = 62;
  localparam int BANK_W = 64;
  localparam int WHEEL_W = 32;

  // record flag positions
  localparam int REC_ACK = 56;
  localparam int REC_NAK = 57;
  localparam int REC_CNP = 58;
  localparam int REC_DUE = 59;
  localparam int REC_DUP = 60;
  localparam int REC_REQ = 61;
  localparam int REC_TIMER = 62;
  localparam int REC_ECN = 63;

  // Descriptor at the block port. Bits 53:2 are the slice descriptor as they stand.
  typedef struct packed {
    logic [9:0] reserved;
    logic ack_req;
    logic ecn;
    logic [LEN_W-1:0] length;
    logic [PSN_W-1:0] psn;
    logic [FLOW_W-1:0] flow;
  } desc_t;

  // descriptor on the slice link, flow[11:2]
  typedef struct packed {
    logic ack_req;
    logic ecn;
    logic [LEN_W-1:0] length;
    logic [PSN_W-1:0] psn;
    logic [SLICE_FLOW_W-1:0] flow;
  } slice_desc_t;

  typedef struct packed {
    logic ecn;
    logic timer;
    logic req;
    logic dup;
    logic due;
    logic cnp;
    logic nak;
    logic ack;
  } rec_flags_t;

  // record at the block port
  typedef struct packed {
    rec_flags_t flags;
    logic [BYTES_W-1:0] bytes;
    logic [PSN_W-1:0] psn;
    logic [FLOW_W-1:0] flow;
  } rec_t;

  // Event on the slice link. The top appends the slice number below flow[11:2].
  typedef struct packed {
    rec_flags_t flags;
    logic [BYTES_W-1:0] bytes;
    logic [PSN_W-1:0] psn;
    logic [SLICE_FLOW_W-1:0] flow;
  } evt_t;

  // flow state as the bank word holds it
  typedef struct packed {
    logic nak_sent;
    logic open;
    logic [TICK_W-1:0] due_tick;
    logic [MARKS_W-1:0] marks;
    logic [BYTES_W-1:0] unacked;
    logic [PSN_W-1:0] expected;
  } flow_state_t;

  // bank SRAM word, spare bits kept zero
  typedef struct packed {
    logic [1:0] spare;
    flow_state_t state;
  } entry_t;

  // event of one bank, without the bank bits of the flow
  typedef struct packed {
    rec_flags_t flags;
    logic [BYTES_W-1:0] bytes;
    logic [PSN_W-1:0] psn;
    logic [ENTRY_W-1:0] entry;
  } bank_evt_t;

  // descriptor held in a bank's ingress queue
  typedef struct packed {
    logic ack_req;
    logic ecn;
    logic [LEN_W-1:0] length;
    logic [PSN_W-1:0] psn;
    logic [ENTRY_W-1:0] entry;
  } arrival_t;

endpackage
