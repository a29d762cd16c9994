// Protected writeback engine package

package pwe_pkg;

  // Sizing
  localparam int ENGINES = 2;

  // Widths
  localparam int ADDR_WIDTH = 40;
  localparam int BLOCK_WIDTH = 34;
  localparam int SECTOR_WIDTH = 128;
  localparam int COUNTER_WIDTH = 56;
  localparam int KEY_ID_WIDTH = 8;
  localparam int KEY_WIDTH = 128;

  // Queues
  localparam int WRITEBACK_DEPTH = 64;
  // Four writebacks cover a blocking counter miss at two engines, and three or four engines keep eight
  localparam int RESOLVED_DEPTH = ENGINES == 2 ? 4 : 8;
  localparam int SECTOR_DEPTH = 256;
  localparam int META_LINES = 32;
  localparam int OUTSTANDING_WRITES = 32;
  localparam int COUNTER_WRITEBACKS = 8;

  // Counter lines of metadata writes fetched ahead
  // Two engines meet the rate with every such miss taken in full, so they leave it out.
  localparam int META_PREFETCH = ENGINES > 2 ? 1 : 0;

  // Counter-line fills
  // A fill takes about 52 cycles at 40-cycle memory and a new line is needed every 10 sectors. The registers cover the
  // fills that run in that time plus the full one that waits for its install, and one more for a metadata line.
  localparam int FILL_CYCLES = 52;
  localparam int LINE_CYCLES = 10 * 12 / ENGINES;
  localparam int FILL_REGISTERS = (FILL_CYCLES + LINE_CYCLES - 1) / LINE_CYCLES + 1 + META_PREFETCH;
  localparam int FILL_INDEX_WIDTH = $clog2(FILL_REGISTERS);

  // Ring node
  localparam logic [3:0] RING_NODE = 4'h3;

  // Ring register map
  localparam logic [10:0] REG_KEY0 = 11'h000;
  localparam logic [10:0] REG_KEY7 = 11'h007;
  localparam logic [10:0] REG_KEY_ID = 11'h008;
  localparam logic [10:0] REG_COUNTER_BASE0 = 11'h009;
  localparam logic [10:0] REG_COUNTER_BASE1 = 11'h00a;
  localparam logic [10:0] REG_COUNTER_BASE2 = 11'h00b;
  localparam logic [10:0] REG_META_BASE0 = 11'h00c;
  localparam logic [10:0] REG_META_BASE1 = 11'h00d;
  localparam logic [10:0] REG_META_BASE2 = 11'h00e;
  localparam logic [10:0] REG_CONTROL = 11'h010;
  localparam logic [10:0] REG_STATUS = 11'h011;
  localparam logic [10:0] REG_DROPPED = 11'h012;

  // Status bits
  localparam int STATUS_KEY_VALID = 0;
  localparam int STATUS_COMMIT_BUSY = 1;
  localparam int STATUS_COMMIT_REFUSED = 2;
  localparam int STATUS_HALTED = 3;
  localparam int STATUS_CORE_RESET = 4;
  localparam int STATUS_FENCE_ACTIVE = 5;
  localparam int STATUS_ERROR = 6;

  // AES input block source field
  localparam logic [7:0] SOURCE_DATA = 8'd0;
  localparam logic [7:0] SOURCE_META = 8'd1;

  // Reserved key ID
  localparam logic [7:0] KEY_ID_INVALID = 8'd0;

endpackage
