// Top link bundles

package ack_top_pkg;

  import ack_pkg::*;

  // valid bits sit at bit 0, where the station clears them
  typedef struct packed {
    logic [SLICE_DESC_W-1:0] data;
    logic                    valid;
  } desc_link_t;

  typedef struct packed {
    logic [BANKS-1:0] credit;
    logic             open;
  } credit_link_t;

  typedef struct packed {
    logic [EVT_W-1:0] data;
    logic             valid;
  } evt_link_t;

  typedef struct packed {
    logic [TICK_W-1:0]  ack_delay;
    logic [MARKS_W-1:0] cnp_threshold;
    logic [BYTES_W-1:0] byte_threshold;
    logic               tick;
  } cfg_link_t;

endpackage
