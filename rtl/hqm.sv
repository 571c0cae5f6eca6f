// Queue manager top: ingress buffers, crossbar, register bus and eight port partitions.
module hqm
  import hqm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     axi_clk,
  input  logic                     axi_rst_n,

  input  logic                     ing0_valid,
  output logic                     ing0_ready,
  input  logic [DATA_WIDTH-1:0]    ing0_data,
  input  logic                     ing0_last,
  input  logic [PORT_WIDTH-1:0]    ing0_port,
  input  logic [CLASS_WIDTH-1:0]   ing0_class,
  input  logic [LENGTH_WIDTH-1:0]  ing0_length,

  input  logic                     ing1_valid,
  output logic                     ing1_ready,
  input  logic [DATA_WIDTH-1:0]    ing1_data,
  input  logic                     ing1_last,
  input  logic [PORT_WIDTH-1:0]    ing1_port,
  input  logic [CLASS_WIDTH-1:0]   ing1_class,
  input  logic [LENGTH_WIDTH-1:0]  ing1_length,

  input  logic                     ing2_valid,
  output logic                     ing2_ready,
  input  logic [DATA_WIDTH-1:0]    ing2_data,
  input  logic                     ing2_last,
  input  logic [PORT_WIDTH-1:0]    ing2_port,
  input  logic [CLASS_WIDTH-1:0]   ing2_class,
  input  logic [LENGTH_WIDTH-1:0]  ing2_length,

  input  logic                     ing3_valid,
  output logic                     ing3_ready,
  input  logic [DATA_WIDTH-1:0]    ing3_data,
  input  logic                     ing3_last,
  input  logic [PORT_WIDTH-1:0]    ing3_port,
  input  logic [CLASS_WIDTH-1:0]   ing3_class,
  input  logic [LENGTH_WIDTH-1:0]  ing3_length,

  output logic                     egr0_valid,
  input  logic                     egr0_ready,
  output logic [DATA_WIDTH-1:0]    egr0_data,
  output logic                     egr0_last,
  output logic [CLASS_WIDTH-1:0]   egr0_class,
  output logic [LENGTH_WIDTH-1:0]  egr0_length,
  output logic [SOURCE_WIDTH-1:0]  egr0_source,

  output logic                     egr1_valid,
  input  logic                     egr1_ready,
  output logic [DATA_WIDTH-1:0]    egr1_data,
  output logic                     egr1_last,
  output logic [CLASS_WIDTH-1:0]   egr1_class,
  output logic [LENGTH_WIDTH-1:0]  egr1_length,
  output logic [SOURCE_WIDTH-1:0]  egr1_source,

  output logic                     egr2_valid,
  input  logic                     egr2_ready,
  output logic [DATA_WIDTH-1:0]    egr2_data,
  output logic                     egr2_last,
  output logic [CLASS_WIDTH-1:0]   egr2_class,
  output logic [LENGTH_WIDTH-1:0]  egr2_length,
  output logic [SOURCE_WIDTH-1:0]  egr2_source,

  output logic                     egr3_valid,
  input  logic                     egr3_ready,
  output logic [DATA_WIDTH-1:0]    egr3_data,
  output logic                     egr3_last,
  output logic [CLASS_WIDTH-1:0]   egr3_class,
  output logic [LENGTH_WIDTH-1:0]  egr3_length,
  output logic [SOURCE_WIDTH-1:0]  egr3_source,

  output logic                     egr4_valid,
  input  logic                     egr4_ready,
  output logic [DATA_WIDTH-1:0]    egr4_data,
  output logic                     egr4_last,
  output logic [CLASS_WIDTH-1:0]   egr4_class,
  output logic [LENGTH_WIDTH-1:0]  egr4_length,
  output logic [SOURCE_WIDTH-1:0]  egr4_source,

  output logic                     egr5_valid,
  input  logic                     egr5_ready,
  output logic [DATA_WIDTH-1:0]    egr5_data,
  output logic                     egr5_last,
  output logic [CLASS_WIDTH-1:0]   egr5_class,
  output logic [LENGTH_WIDTH-1:0]  egr5_length,
  output logic [SOURCE_WIDTH-1:0]  egr5_source,

  output logic                     egr6_valid,
  input  logic                     egr6_ready,
  output logic [DATA_WIDTH-1:0]    egr6_data,
  output logic                     egr6_last,
  output logic [CLASS_WIDTH-1:0]   egr6_class,
  output logic [LENGTH_WIDTH-1:0]  egr6_length,
  output logic [SOURCE_WIDTH-1:0]  egr6_source,

  output logic                     egr7_valid,
  input  logic                     egr7_ready,
  output logic [DATA_WIDTH-1:0]    egr7_data,
  output logic                     egr7_last,
  output logic [CLASS_WIDTH-1:0]   egr7_class,
  output logic [LENGTH_WIDTH-1:0]  egr7_length,
  output logic [SOURCE_WIDTH-1:0]  egr7_source,

  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [15:0]              s_axi_awaddr,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [15:0]              s_axi_araddr,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,

  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // RESET
  logic [NUM_PORTS-1:0]   port_rst_n;
  logic [NUM_PORTS-1:0]   slice_rst_n;
  logic [NUM_STREAMS-1:0] stream_rst_n;
  logic                   core_rst_n;
  logic                   core_in_reset;
  logic                   axi_core_rst_n;

  hqm_reset u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .port_rst_n     (port_rst_n),
    .slice_rst_n    (slice_rst_n),
    .stream_rst_n   (stream_rst_n),
    .core_rst_n     (core_rst_n),
    .core_in_reset  (core_in_reset),
    .axi_core_rst_n (axi_core_rst_n)
  );

  // INGRESS
  logic                    ing_valid [NUM_STREAMS];
  logic                    ing_ready [NUM_STREAMS];
  logic [DATA_WIDTH-1:0]   ing_data [NUM_STREAMS];
  logic                    ing_last [NUM_STREAMS];
  logic [PORT_WIDTH-1:0]   ing_port [NUM_STREAMS];
  logic [CLASS_WIDTH-1:0]  ing_class [NUM_STREAMS];
  logic [LENGTH_WIDTH-1:0] ing_length [NUM_STREAMS];
  logic [NUM_STREAMS-1:0]  request;
  logic [PORT_WIDTH-1:0]   request_port [NUM_STREAMS];
  logic [NUM_STREAMS-1:0]  grant;
  logic [LANE_WIDTH-1:0]   launch [NUM_STREAMS];
  logic [31:0]             ing_headers [NUM_STREAMS];

  assign ing_valid[0] = ing0_valid;
  assign ing_valid[1] = ing1_valid;
  assign ing_valid[2] = ing2_valid;
  assign ing_valid[3] = ing3_valid;

  assign ing_data[0] = ing0_data;
  assign ing_data[1] = ing1_data;
  assign ing_data[2] = ing2_data;
  assign ing_data[3] = ing3_data;

  assign ing_last[0] = ing0_last;
  assign ing_last[1] = ing1_last;
  assign ing_last[2] = ing2_last;
  assign ing_last[3] = ing3_last;

  assign ing_port[0] = ing0_port;
  assign ing_port[1] = ing1_port;
  assign ing_port[2] = ing2_port;
  assign ing_port[3] = ing3_port;

  assign ing_class[0] = ing0_class;
  assign ing_class[1] = ing1_class;
  assign ing_class[2] = ing2_class;
  assign ing_class[3] = ing3_class;

  assign ing_length[0] = ing0_length;
  assign ing_length[1] = ing1_length;
  assign ing_length[2] = ing2_length;
  assign ing_length[3] = ing3_length;

  assign ing0_ready = ing_ready[0];
  assign ing1_ready = ing_ready[1];
  assign ing2_ready = ing_ready[2];
  assign ing3_ready = ing_ready[3];

  for (genvar stream = 0; stream < NUM_STREAMS; stream++) begin : g_ingress
    hqm_ingress #(
      .STREAM (stream)
    ) u_ingress (
      .clk          (clk),
      .rst_n        (stream_rst_n[stream]),
      .scan_en      (scan_en),
      .ing_valid    (ing_valid[stream]),
      .ing_ready    (ing_ready[stream]),
      .ing_data     (ing_data[stream]),
      .ing_last     (ing_last[stream]),
      .ing_port     (ing_port[stream]),
      .ing_class    (ing_class[stream]),
      .ing_length   (ing_length[stream]),
      .request      (request[stream]),
      .request_port (request_port[stream]),
      .grant        (grant[stream]),
      .launch       (launch[stream]),
      .header_count (ing_headers[stream])
    );
  end

  // CROSSBAR
  logic [NUM_PORTS-1:0]    xin_valid;
  logic [DATA_WIDTH-1:0]   xin_data [NUM_PORTS];
  logic [NUM_PORTS-1:0]    xin_last;
  logic [CLASS_WIDTH-1:0]  xin_class [NUM_PORTS];
  logic [LENGTH_WIDTH-1:0] xin_length [NUM_PORTS];
  logic [SOURCE_WIDTH-1:0] xin_source [NUM_PORTS];
  logic [NUM_PORTS-1:0]    xin_credit;

  hqm_xbar u_xbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .slice_rst_n  (slice_rst_n),
    .request      (request),
    .request_port (request_port),
    .grant        (grant),
    .launch       (launch),
    .xin_valid    (xin_valid),
    .xin_data     (xin_data),
    .xin_last     (xin_last),
    .xin_class    (xin_class),
    .xin_length   (xin_length),
    .xin_source   (xin_source),
    .xin_credit   (xin_credit)
  );

  // AXI SLAVE
  logic        request_level;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        acknowledge;
  logic        core_busy;
  logic [31:0] response_rdata;
  logic [1:0]  response_code;

  hqm_axi_slave u_axi_slave (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_core_rst_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .core_in_reset   (core_in_reset),
    .request         (request_level),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .acknowledge     (acknowledge),
    .core_busy       (core_busy),
    .response_rdata  (response_rdata),
    .response_code   (response_code)
  );

  // REGISTER BUS
  logic [NUM_PORTS-1:0]     rb_valid;
  logic [NUM_PORTS-1:0]     rb_write;
  logic [RB_ADDR_WIDTH-1:0] rb_addr [NUM_PORTS];
  logic [RB_DATA_WIDTH-1:0] rb_wdata [NUM_PORTS];
  logic [3:0]               rb_wstrb [NUM_PORTS];
  logic [NUM_PORTS-1:0]     rb_resp_valid;
  logic [RB_DATA_WIDTH-1:0] rb_rdata [NUM_PORTS];
  logic [1:0]               rb_resp [NUM_PORTS];

  hqm_regbus u_regbus (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .slice_rst_n     (slice_rst_n),
    .request         (request_level),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .acknowledge     (acknowledge),
    .core_busy       (core_busy),
    .response_rdata  (response_rdata),
    .response_code   (response_code),
    .ing_headers     (ing_headers),
    .rb_valid        (rb_valid),
    .rb_write        (rb_write),
    .rb_addr         (rb_addr),
    .rb_wdata        (rb_wdata),
    .rb_wstrb        (rb_wstrb),
    .rb_resp_valid   (rb_resp_valid),
    .rb_rdata        (rb_rdata),
    .rb_resp         (rb_resp)
  );

  // SCAN
  // The top chains are stitched after placement and read low until then.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // PARTITIONS
  hqm_port u_port0 (
    .clk           (clk),
    .rst_n         (port_rst_n[0]),
    .xin_valid     (xin_valid[0]),
    .xin_data      (xin_data[0]),
    .xin_last      (xin_last[0]),
    .xin_class     (xin_class[0]),
    .xin_length    (xin_length[0]),
    .xin_source    (xin_source[0]),
    .xin_credit    (xin_credit[0]),
    .eg_valid      (egr0_valid),
    .eg_ready      (egr0_ready),
    .eg_data       (egr0_data),
    .eg_last       (egr0_last),
    .eg_class      (egr0_class),
    .eg_length     (egr0_length),
    .eg_source     (egr0_source),
    .rb_valid      (rb_valid[0]),
    .rb_write      (rb_write[0]),
    .rb_addr       (rb_addr[0]),
    .rb_wdata      (rb_wdata[0]),
    .rb_wstrb      (rb_wstrb[0]),
    .rb_resp_valid (rb_resp_valid[0]),
    .rb_rdata      (rb_rdata[0]),
    .rb_resp       (rb_resp[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 0 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 0 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  hqm_port u_port1 (
    .clk           (clk),
    .rst_n         (port_rst_n[1]),
    .xin_valid     (xin_valid[1]),
    .xin_data      (xin_data[1]),
    .xin_last      (xin_last[1]),
    .xin_class     (xin_class[1]),
    .xin_length    (xin_length[1]),
    .xin_source    (xin_source[1]),
    .xin_credit    (xin_credit[1]),
    .eg_valid      (egr1_valid),
    .eg_ready      (egr1_ready),
    .eg_data       (egr1_data),
    .eg_last       (egr1_last),
    .eg_class      (egr1_class),
    .eg_length     (egr1_length),
    .eg_source     (egr1_source),
    .rb_valid      (rb_valid[1]),
    .rb_write      (rb_write[1]),
    .rb_addr       (rb_addr[1]),
    .rb_wdata      (rb_wdata[1]),
    .rb_wstrb      (rb_wstrb[1]),
    .rb_resp_valid (rb_resp_valid[1]),
    .rb_rdata      (rb_rdata[1]),
    .rb_resp       (rb_resp[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 1 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 1 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  hqm_port u_port2 (
    .clk           (clk),
    .rst_n         (port_rst_n[2]),
    .xin_valid     (xin_valid[2]),
    .xin_data      (xin_data[2]),
    .xin_last      (xin_last[2]),
    .xin_class     (xin_class[2]),
    .xin_length    (xin_length[2]),
    .xin_source    (xin_source[2]),
    .xin_credit    (xin_credit[2]),
    .eg_valid      (egr2_valid),
    .eg_ready      (egr2_ready),
    .eg_data       (egr2_data),
    .eg_last       (egr2_last),
    .eg_class      (egr2_class),
    .eg_length     (egr2_length),
    .eg_source     (egr2_source),
    .rb_valid      (rb_valid[2]),
    .rb_write      (rb_write[2]),
    .rb_addr       (rb_addr[2]),
    .rb_wdata      (rb_wdata[2]),
    .rb_wstrb      (rb_wstrb[2]),
    .rb_resp_valid (rb_resp_valid[2]),
    .rb_rdata      (rb_rdata[2]),
    .rb_resp       (rb_resp[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 2 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 2 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  hqm_port u_port3 (
    .clk           (clk),
    .rst_n         (port_rst_n[3]),
    .xin_valid     (xin_valid[3]),
    .xin_data      (xin_data[3]),
    .xin_last      (xin_last[3]),
    .xin_class     (xin_class[3]),
    .xin_length    (xin_length[3]),
    .xin_source    (xin_source[3]),
    .xin_credit    (xin_credit[3]),
    .eg_valid      (egr3_valid),
    .eg_ready      (egr3_ready),
    .eg_data       (egr3_data),
    .eg_last       (egr3_last),
    .eg_class      (egr3_class),
    .eg_length     (egr3_length),
    .eg_source     (egr3_source),
    .rb_valid      (rb_valid[3]),
    .rb_write      (rb_write[3]),
    .rb_addr       (rb_addr[3]),
    .rb_wdata      (rb_wdata[3]),
    .rb_wstrb      (rb_wstrb[3]),
    .rb_resp_valid (rb_resp_valid[3]),
    .rb_rdata      (rb_rdata[3]),
    .rb_resp       (rb_resp[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 3 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 3 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  hqm_port u_port4 (
    .clk           (clk),
    .rst_n         (port_rst_n[4]),
    .xin_valid     (xin_valid[4]),
    .xin_data      (xin_data[4]),
    .xin_last      (xin_last[4]),
    .xin_class     (xin_class[4]),
    .xin_length    (xin_length[4]),
    .xin_source    (xin_source[4]),
    .xin_credit    (xin_credit[4]),
    .eg_valid      (egr4_valid),
    .eg_ready      (egr4_ready),
    .eg_data       (egr4_data),
    .eg_last       (egr4_last),
    .eg_class      (egr4_class),
    .eg_length     (egr4_length),
    .eg_source     (egr4_source),
    .rb_valid      (rb_valid[4]),
    .rb_write      (rb_write[4]),
    .rb_addr       (rb_addr[4]),
    .rb_wdata      (rb_wdata[4]),
    .rb_wstrb      (rb_wstrb[4]),
    .rb_resp_valid (rb_resp_valid[4]),
    .rb_rdata      (rb_rdata[4]),
    .rb_resp       (rb_resp[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 4 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 4 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  hqm_port u_port5 (
    .clk           (clk),
    .rst_n         (port_rst_n[5]),
    .xin_valid     (xin_valid[5]),
    .xin_data      (xin_data[5]),
    .xin_last      (xin_last[5]),
    .xin_class     (xin_class[5]),
    .xin_length    (xin_length[5]),
    .xin_source    (xin_source[5]),
    .xin_credit    (xin_credit[5]),
    .eg_valid      (egr5_valid),
    .eg_ready      (egr5_ready),
    .eg_data       (egr5_data),
    .eg_last       (egr5_last),
    .eg_class      (egr5_class),
    .eg_length     (egr5_length),
    .eg_source     (egr5_source),
    .rb_valid      (rb_valid[5]),
    .rb_write      (rb_write[5]),
    .rb_addr       (rb_addr[5]),
    .rb_wdata      (rb_wdata[5]),
    .rb_wstrb      (rb_wstrb[5]),
    .rb_resp_valid (rb_resp_valid[5]),
    .rb_rdata      (rb_rdata[5]),
    .rb_resp       (rb_resp[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 5 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 5 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  hqm_port u_port6 (
    .clk           (clk),
    .rst_n         (port_rst_n[6]),
    .xin_valid     (xin_valid[6]),
    .xin_data      (xin_data[6]),
    .xin_last      (xin_last[6]),
    .xin_class     (xin_class[6]),
    .xin_length    (xin_length[6]),
    .xin_source    (xin_source[6]),
    .xin_credit    (xin_credit[6]),
    .eg_valid      (egr6_valid),
    .eg_ready      (egr6_ready),
    .eg_data       (egr6_data),
    .eg_last       (egr6_last),
    .eg_class      (egr6_class),
    .eg_length     (egr6_length),
    .eg_source     (egr6_source),
    .rb_valid      (rb_valid[6]),
    .rb_write      (rb_write[6]),
    .rb_addr       (rb_addr[6]),
    .rb_wdata      (rb_wdata[6]),
    .rb_wstrb      (rb_wstrb[6]),
    .rb_resp_valid (rb_resp_valid[6]),
    .rb_rdata      (rb_rdata[6]),
    .rb_resp       (rb_resp[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 6 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 6 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  hqm_port u_port7 (
    .clk           (clk),
    .rst_n         (port_rst_n[7]),
    .xin_valid     (xin_valid[7]),
    .xin_data      (xin_data[7]),
    .xin_last      (xin_last[7]),
    .xin_class     (xin_class[7]),
    .xin_length    (xin_length[7]),
    .xin_source    (xin_source[7]),
    .xin_credit    (xin_credit[7]),
    .eg_valid      (egr7_valid),
    .eg_ready      (egr7_ready),
    .eg_data       (egr7_data),
    .eg_last       (egr7_last),
    .eg_class      (egr7_class),
    .eg_length     (egr7_length),
    .eg_source     (egr7_source),
    .rb_valid      (rb_valid[7]),
    .rb_write      (rb_write[7]),
    .rb_addr       (rb_addr[7]),
    .rb_wdata      (rb_wdata[7]),
    .rb_wstrb      (rb_wstrb[7]),
    .rb_resp_valid (rb_resp_valid[7]),
    .rb_rdata      (rb_rdata[7]),
    .rb_resp       (rb_resp[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 7 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 7 * PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

endmodule
