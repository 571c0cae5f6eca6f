// Shared sizes and field widths of the queue manager.
package hqm_pkg;

  // SIZING
  parameter int NUM_CLASSES = 8;                // classes per port, 4 to 8
  parameter int NUM_PORTS = 8;
  parameter int NUM_STREAMS = 4;

  // HEADER FIELDS
  parameter int DATA_WIDTH = 256;
  parameter int PORT_WIDTH = 3;
  parameter int CLASS_WIDTH = 3;
  parameter int LENGTH_WIDTH = 16;
  parameter int SOURCE_WIDTH = 2;

  // CELLS AND QUEUES
  parameter int CELLS = 256;                    // headers per port, two banks
  parameter int BANK_CELLS = 128;
  parameter int CELL_WIDTH = 8;
  parameter int COUNT_WIDTH = 9;                // 0 to 256

  // FIFOS
  parameter int PORT_IN_HEADERS = 5;            // input FIFO, sets the crossbar's credits
  parameter int EGRESS_FIFO_WORDS = 6;

  // REGISTER BUS
  parameter int RB_ADDR_WIDTH = 10;             // word address inside one 4 KB region
  parameter int RB_DATA_WIDTH = 32;

  // CROSSBAR
  parameter int LANE_WIDTH = DATA_WIDTH + 1 + CLASS_WIDTH + LENGTH_WIDTH + SOURCE_WIDTH;
  parameter int LANE_STAGES = 0;                // lane and tap select registers, equal on every lane

  // RESET AND IDENTITY
  parameter int RESET_STRETCH = 16;             // core reset hold after rst_n rises
  parameter int RESET_STAGES = 2;               // stages from the stretcher to a partition rst_n
  parameter logic [31:0] BLOCK_ID = 32'h4851_4D00;

  // PARTITION INTERNALS
  parameter int META_WIDTH = CLASS_WIDTH + LENGTH_WIDTH + SOURCE_WIDTH;   // {class, length, source}
  parameter int DESC_WIDTH = 32;                // {spare, metadata, next cell}
  parameter int HDR_ADDR_WIDTH = 8;             // {cell[6:0], word} inside one bank

  // SCAN
  parameter int PORT_SCAN_CHAINS = 20;
  parameter int TOP_SCAN_CHAINS = 24;
  parameter int SCAN_CHAINS = TOP_SCAN_CHAINS + NUM_PORTS * PORT_SCAN_CHAINS;

endpackage
