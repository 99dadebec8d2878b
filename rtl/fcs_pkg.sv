// Sizes and message codes shared by every level of the credit scheduler.
package fcs_pkg;

  // SIZING
  parameter int REMOTES_PER_SLICE = 48;   // 48 to 64, chosen by trial synthesis
  parameter int SLICES = 4;
  parameter int REMOTES = SLICES * REMOTES_PER_SLICE;
  parameter int PORTS = 64;
  parameter int FLOWS_PER_PORT = 16;
  parameter int FLOWS = PORTS * FLOWS_PER_PORT;
  parameter int CLASSES = 8;
  parameter int WINDOW = 4;
  parameter int MAX_RECORDS = 16;
  parameter int MAX_PAIRS = 4;
  parameter int OPEN_SLOTS = 8;
  parameter int SCAN_CHAINS = 4;          // per partition and for the top's own flops

  // FIELD WIDTHS
  parameter int REMOTE_BITS = 8;
  parameter int LOCAL_BITS = 6;
  parameter int FLOW_BITS = 10;
  parameter int CLASS_BITS = 3;
  parameter int COUNT_BITS = 5;
  parameter int SEQUENCE_BITS = 16;
  parameter int CREDIT_BITS = 16;
  parameter int BACKLOG_BITS = 12;
  parameter int PAIR_BITS = FLOW_BITS + COUNT_BITS;
  parameter int PAIRS_BITS = MAX_PAIRS * PAIR_BITS;
  parameter int REG_ADDRESS_BITS = 14;

  // MESSAGE AND FRAME TYPES
  parameter logic [3:0] TYPE_REQUEST = 4'd1;
  parameter logic [3:0] TYPE_AUDIT = 4'd2;
  parameter logic [3:0] TYPE_BUNDLE = 4'd3;
  parameter logic [3:0] TYPE_AUDIT_REQUEST = 4'd4;

  parameter logic [1:0] RECORD_NEW = 2'd1;
  parameter logic [1:0] RECORD_REISSUE = 2'd2;

  parameter logic [1:0] NOTICE_BUNDLE = 2'd0;
  parameter logic [1:0] NOTICE_REISSUE = 2'd1;
  parameter logic [1:0] NOTICE_REQUEST_TAKEN = 2'd2;

  // PARTITION FLOW CONTROL
  parameter int AUDIT_QUEUE_DEPTH = 8;
  parameter int REISSUE_CREDITS = 2;
  parameter int REQUEST_CREDITS = 2;
  parameter int INIT_CYCLES = 300;

  // EVENT COUNTERS
  parameter int EVENTS = 18;

endpackage
