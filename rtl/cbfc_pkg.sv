package cbfc_pkg;

  // credit counter width, 12 to 15 accepted
  localparam int COUNT_WIDTH = 12;

  localparam int LINKS = 16;
  localparam int PRIORITIES = 8;
  localparam int PAIRS = LINKS * PRIORITIES;
  localparam int GROUPS = 4;

  localparam int FIELD_WIDTH = 48;
  localparam int RELEASE_WIDTH = 16;
  localparam int REQUEST_WIDTH = 24;
  localparam int GRANT_WIDTH = 16;
  localparam int EVENT_WIDTH = 11;
  localparam int REQUEST_COUNT_WIDTH = 16;
  localparam int VALUE_WIDTH = 24;
  localparam int SEQUENCE_WIDTH = 15;

  // cell bus bits that cross one partition row, valid included
  localparam int CELL_THROUGH_WIDTH = 385;

  // repeaters on each of those bits inside a partition, each between its own pair of ports
  localparam int CELL_THROUGH_REPEATS = 2;

  // field kinds
  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_CREDIT = 2'd2;
  localparam logic [1:0] KIND_RESYNC = 2'd3;

  // field layout
  localparam int FIELD_KIND_LSB = 46;
  localparam int FIELD_LINK_LSB = 42;
  localparam int FIELD_PRIORITY_LSB = 39;
  localparam int FIELD_VALUE_LSB = 15;
  localparam int FIELD_SEQUENCE_LSB = 0;

  // bank word layout
  localparam int WORD_CUM_LSB = 0;
  localparam int WORD_LAST_RESYNC_LSB = 24;
  localparam int WORD_SEQUENCE_LSB = 48;
  localparam int WORD_START_BIT = 63;

  // event bits
  localparam int EVENT_GAP = 0;
  localparam int EVENT_STALE = 1;
  localparam int EVENT_RESTORE = 2;
  localparam int EVENT_ERROR = 3;
  localparam int EVENT_CLIP = 4;
  localparam int EVENT_RESTART = 5;

endpackage
