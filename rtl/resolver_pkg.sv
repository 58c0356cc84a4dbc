package resolver_pkg;

  localparam int WALKERS = 16;

  localparam int SESSION_INDEX_BITS = 14;
  localparam int ADJ_INDEX_BITS = 11;
  localparam int ENCAP_INDEX_BITS = 11;
  localparam int ENTRY_BITS = 5;
  localparam int HASH_BITS = 16;
  localparam int TAG_BITS = 18;
  localparam int QUEUE_BITS = 16;
  localparam int LOOKUP_QUEUE_DEPTH = 8;

  // record and word widths
  localparam int SESSION_RECORD_BITS = 39;
  localparam int ADJ_ENTRY_BITS = 64;
  localparam int ENCAP_RECORD_BITS = 128;
  localparam int ENCAP_WORD_BITS = 256;
  localparam int COLLECTOR_WORD_BITS = 46;
  localparam int RESULT_BITS = 320;
  localparam int COLLECTOR_ENTRIES = 32;

  // result buffer, counted from commit to the result port
  localparam int RESULT_CREDITS = 8;

  localparam logic [1:0] STATUS_OK = 2'd0;

  // update slot
  localparam logic [2:0] SLOT_CYCLE = 3'd7;

endpackage
