// Rajah-FHA shared types

package rfha_pkg;

  localparam int STREAMS = 8;
  localparam int PRBS = 273;
  localparam int COUNTERS = 18;
  localparam int SYMBOL_KEYS = 71680;
  localparam int SLOT_KEYS = 5120;

  // committed settings
  typedef struct packed {
    logic [15:0] eaxc_id;
    logic [15:0] eaxc_mask;
    logic        enable;
  } selector_t;

  typedef struct packed {
    logic [1:0]  comp_method;
    logic [3:0]  iq_width;
    logic        comp_hdr_present;
    logic [10:0] mod_scale;
    logic [1:0]  modulation;
    logic [13:0] ref_mask;
    logic [15:0] gain_mant;
    logic [3:0]  gain_exp;
  } stream_settings_t;

  typedef struct packed {
    logic [4:0] err_shift;
    logic [4:0] pwr_shift;
    logic [8:0] expected_prbs;
  } global_settings_t;

  // section fields and captured settings carried with every PRB
  typedef struct packed {
    logic [2:0]  stream;
    logic [7:0]  frame;
    logic [3:0]  subframe;
    logic        slot;
    logic [3:0]  symbol;
    logic [8:0]  start_prb;
    logic [8:0]  num_prbs;
    logic [1:0]  modulation;
    logic        reference;
    logic [15:0] gain_mant;
    logic [3:0]  gain_exp;
    logic [4:0]  err_shift;
    logic [4:0]  pwr_shift;
    logic [8:0]  expected_prbs;
  } section_tag_t;

  // d0 beat tags
  typedef struct packed {
    logic        valid;
    logic [1:0]  beat;
    logic        last_beat;
    logic [2:0]  stream;
    logic [8:0]  prb;
    logic        reference;
    logic        buffer;
    logic [16:0] symbol_key;
    logic [12:0] slot_key;
    logic [1:0]  modulation;
    logic        pattern_set;
    logic [15:0] gain_mant;
    logic [3:0]  gain_exp;
    logic [4:0]  err_shift;
    logic [4:0]  pwr_shift;
  } beat_tag_t;

  // d0 tag fields that the reference side decodes, kept as register copies
  typedef struct packed {
    logic        valid;
    logic [1:0]  beat;
    logic [2:0]  stream;
    logic [8:0]  prb;
    logic        reference;
  } tag_copy_t;

  // symbol close passed down the pipeline
  typedef struct packed {
    logic        valid;
    logic [2:0]  stream;
    logic        buffer;
    logic        reference;
    logic [16:0] symbol_key;
    logic [8:0]  received;
    logic [8:0]  missing;
    logic [8:0]  duplicates;
    logic [8:0]  out_of_order;
  } close_marker_t;

  // counter numbers
  localparam int CNT_PACKETS_ACCEPTED = 0;
  localparam int CNT_DROP_ETHERTYPE = 1;
  localparam int CNT_DROP_ECPRI = 2;
  localparam int CNT_DROP_UNSELECTED = 3;
  localparam int CNT_DROP_MALFORMED = 4;
  localparam int CNT_MAC_ERRORS = 5;
  localparam int CNT_RESYNC_BEATS = 6;
  localparam int CNT_LATE_SECTIONS = 7;
  localparam int CNT_LATE_SLOT_SECTIONS = 8;
  localparam int CNT_DUPLICATE_PRBS = 9;
  localparam int CNT_SKIPPED_SYMBOLS = 10;
  localparam int CNT_TRACKER_RESTARTS = 11;
  localparam int CNT_REFERENCE_PRBS = 12;
  localparam int CNT_MEASURED_PRBS = 13;
  localparam int CNT_STALE_COEFFICIENT_PRBS = 14;
  localparam int CNT_SLOT_RECORDS = 15;
  localparam int CNT_SYMBOL_RECORDS = 16;
  localparam int CNT_SYMBOL_RECORDS_DROPPED = 17;

endpackage
