// Self-checking top-level testbench of fbc_top
`timescale 1ns/1ps

module fbc_tb;

  // Every input reaches the design 50 ps after the edge that the bench drives it on,
  // so no input changes in the same time step as a clock edge, divided or gated.
  localparam real INPUT_DELAY = 0.05;

  localparam logic [39:0] BODY_BASE = 40'hA5_4321_8C00;
  localparam logic [39:0] HDR_BASE = 40'h3C_9ABC_DE40;

  localparam int unsigned NEVER = 32'hFFFF_FFFF;
  localparam int MAX_CASES = 240;
  localparam int MAX_RECORDS = 2048;
  localparam int MAX_VERSIONS = 4;
  localparam int VERSION_SLOTS = MAX_RECORDS * MAX_VERSIONS;
  localparam int SEND_DEPTH = 1024;
  localparam int LOOKUP_DEPTH = 4096;
  localparam int B_DEPTH = 256;
  // cycles a write response at the L2 may take to show in lookups, and cycles a
  // superblock may stay pending after its last body response while its header completes
  localparam int RESPONSE_SLACK = 16;
  localparam int PENDING_SLACK = 64;
  localparam int LOOKUP_LATENCY = 5;
  // clk edges from a reset pin falling until the logic behind a port is held in reset, and
  // the edges on which the tile and lookup ports may still take a transfer after rst_n falls
  localparam int RESET_SYNC = 6;
  localparam int PORT_STOP = 5;
  // edge that raises ready after a core reset, counted from the later of the last edge with rst_n
  // low and the last B handshake of the drain
  localparam int LOOKUP_READY_EDGE = 5;
  localparam int TILE_READY_EDGE = 6;

  // case sets, placed one after another in the case arrays
  localparam int SET_RENDERED = 0;
  localparam int SET_SMALL = 128;
  localparam int SET_RAW = 136;
  localparam int SET_MIXED = 168;
  localparam int SET_SIZED = 232;

  // register offsets
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_ERROR = 8'h08;
  localparam logic [7:0] REG_BODY_BASE_LO = 8'h10;
  localparam logic [7:0] REG_BODY_BASE_HI = 8'h14;
  localparam logic [7:0] REG_HDR_BASE_LO = 8'h18;
  localparam logic [7:0] REG_HDR_BASE_HI = 8'h1C;
  localparam logic [7:0] REG_SB_COUNT = 8'h20;
  localparam logic [7:0] REG_CHUNK_COUNT = 8'h24;
  localparam logic [7:0] REG_LOOKUP_COUNT = 8'h28;
  localparam logic [7:0] REG_HIT_COUNT = 8'h2C;

  // run settings
  string test_name;
  real period_ns;
  int unsigned seed;
  int unsigned watchdog_cycles;
  int unsigned error_total;

  // clock, resets and cycle count
  logic clk;
  logic rst_drive;
  logic cfg_rst_drive;
  int unsigned cycle;

  // design ports
  wire rst_n;
  wire cfg_rst_n;
  wire cfg_clk_out;
  wire test_mode;
  wire scan_en;
  wire [3:0] scan_in;
  wire [3:0] scan_out;

  wire tile0_valid, tile1_valid;
  wire tile0_ready, tile1_ready;
  wire [39:0] tile0_addr, tile1_addr;
  wire [255:0] tile0_data, tile1_data;
  wire tile0_last, tile1_last;

  wire hdr_req_valid;
  wire hdr_req_ready;
  wire [39:0] hdr_req_addr;
  wire hdr_rsp_valid;
  wire hdr_rsp_hit;
  wire hdr_rsp_pending;
  wire [127:0] hdr_rsp_data;

  wire axi0_awvalid, axi1_awvalid;
  wire axi0_awready, axi1_awready;
  wire [1:0] axi0_awid, axi1_awid;
  wire [39:0] axi0_awaddr, axi1_awaddr;
  wire [7:0] axi0_awlen, axi1_awlen;
  wire [2:0] axi0_awsize, axi1_awsize;
  wire [1:0] axi0_awburst, axi1_awburst;
  wire axi0_wvalid, axi1_wvalid;
  wire axi0_wready, axi1_wready;
  wire [255:0] axi0_wdata, axi1_wdata;
  wire [31:0] axi0_wstrb, axi1_wstrb;
  wire axi0_wlast, axi1_wlast;
  wire axi0_bvalid, axi1_bvalid;
  wire axi0_bready, axi1_bready;
  wire [1:0] axi0_bid, axi1_bid;
  wire [1:0] axi0_bresp, axi1_bresp;

  wire cfg_awvalid;
  wire cfg_awready;
  wire [7:0] cfg_awaddr;
  wire cfg_wvalid;
  wire cfg_wready;
  wire [31:0] cfg_wdata;
  wire [3:0] cfg_wstrb;
  wire cfg_bvalid;
  wire cfg_bready;
  wire [1:0] cfg_bresp;
  wire cfg_arvalid;
  wire cfg_arready;
  wire [7:0] cfg_araddr;
  wire cfg_rvalid;
  wire cfg_rready;
  wire [31:0] cfg_rdata;
  wire [1:0] cfg_rresp;

  // bench-side drivers
  logic tile_valid_q [2];
  logic [39:0] tile_addr_q [2];
  logic [255:0] tile_data_q [2];
  logic tile_last_q [2];
  logic hdr_valid_q;
  logic [39:0] hdr_addr_q;
  logic cfg_awvalid_q;
  logic [7:0] cfg_awaddr_q;
  logic cfg_wvalid_q;
  logic [31:0] cfg_wdata_q;
  logic [3:0] cfg_wstrb_q;
  logic cfg_bready_q;
  logic cfg_arvalid_q;
  logic [7:0] cfg_araddr_q;
  logic cfg_rready_q;

  wire l2_awready [2];
  wire l2_wready [2];
  wire l2_bvalid [2];
  wire [1:0] l2_bid [2];
  wire [1:0] l2_bresp [2];

  assign #(INPUT_DELAY) rst_n = rst_drive;
  assign #(INPUT_DELAY) cfg_rst_n = cfg_rst_drive;
  assign test_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = 4'b0;

  assign #(INPUT_DELAY) tile0_valid = tile_valid_q[0];
  assign #(INPUT_DELAY) tile0_addr = tile_addr_q[0];
  assign #(INPUT_DELAY) tile0_data = tile_data_q[0];
  assign #(INPUT_DELAY) tile0_last = tile_last_q[0];
  assign #(INPUT_DELAY) tile1_valid = tile_valid_q[1];
  assign #(INPUT_DELAY) tile1_addr = tile_addr_q[1];
  assign #(INPUT_DELAY) tile1_data = tile_data_q[1];
  assign #(INPUT_DELAY) tile1_last = tile_last_q[1];

  assign #(INPUT_DELAY) hdr_req_valid = hdr_valid_q;
  assign #(INPUT_DELAY) hdr_req_addr = hdr_addr_q;

  assign #(INPUT_DELAY) axi0_awready = l2_awready[0];
  assign #(INPUT_DELAY) axi0_wready = l2_wready[0];
  assign #(INPUT_DELAY) axi0_bvalid = l2_bvalid[0];
  assign #(INPUT_DELAY) axi0_bid = l2_bid[0];
  assign #(INPUT_DELAY) axi0_bresp = l2_bresp[0];
  assign #(INPUT_DELAY) axi1_awready = l2_awready[1];
  assign #(INPUT_DELAY) axi1_wready = l2_wready[1];
  assign #(INPUT_DELAY) axi1_bvalid = l2_bvalid[1];
  assign #(INPUT_DELAY) axi1_bid = l2_bid[1];
  assign #(INPUT_DELAY) axi1_bresp = l2_bresp[1];

  assign #(INPUT_DELAY) cfg_awvalid = cfg_awvalid_q;
  assign #(INPUT_DELAY) cfg_awaddr = cfg_awaddr_q;
  assign #(INPUT_DELAY) cfg_wvalid = cfg_wvalid_q;
  assign #(INPUT_DELAY) cfg_wdata = cfg_wdata_q;
  assign #(INPUT_DELAY) cfg_wstrb = cfg_wstrb_q;
  assign #(INPUT_DELAY) cfg_bready = cfg_bready_q;
  assign #(INPUT_DELAY) cfg_arvalid = cfg_arvalid_q;
  assign #(INPUT_DELAY) cfg_araddr = cfg_araddr_q;
  assign #(INPUT_DELAY) cfg_rready = cfg_rready_q;

  fbc_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .cfg_clk_out     (cfg_clk_out),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .tile0_valid     (tile0_valid),
    .tile0_ready     (tile0_ready),
    .tile0_addr      (tile0_addr),
    .tile0_data      (tile0_data),
    .tile0_last      (tile0_last),
    .tile1_valid     (tile1_valid),
    .tile1_ready     (tile1_ready),
    .tile1_addr      (tile1_addr),
    .tile1_data      (tile1_data),
    .tile1_last      (tile1_last),
    .hdr_req_valid   (hdr_req_valid),
    .hdr_req_ready   (hdr_req_ready),
    .hdr_req_addr    (hdr_req_addr),
    .hdr_rsp_valid   (hdr_rsp_valid),
    .hdr_rsp_hit     (hdr_rsp_hit),
    .hdr_rsp_pending (hdr_rsp_pending),
    .hdr_rsp_data    (hdr_rsp_data),
    .axi0_awvalid    (axi0_awvalid),
    .axi0_awready    (axi0_awready),
    .axi0_awid       (axi0_awid),
    .axi0_awaddr     (axi0_awaddr),
    .axi0_awlen      (axi0_awlen),
    .axi0_awsize     (axi0_awsize),
    .axi0_awburst    (axi0_awburst),
    .axi0_wvalid     (axi0_wvalid),
    .axi0_wready     (axi0_wready),
    .axi0_wdata      (axi0_wdata),
    .axi0_wstrb      (axi0_wstrb),
    .axi0_wlast      (axi0_wlast),
    .axi0_bvalid     (axi0_bvalid),
    .axi0_bready     (axi0_bready),
    .axi0_bid        (axi0_bid),
    .axi0_bresp      (axi0_bresp),
    .axi1_awvalid    (axi1_awvalid),
    .axi1_awready    (axi1_awready),
    .axi1_awid       (axi1_awid),
    .axi1_awaddr     (axi1_awaddr),
    .axi1_awlen      (axi1_awlen),
    .axi1_awsize     (axi1_awsize),
    .axi1_awburst    (axi1_awburst),
    .axi1_wvalid     (axi1_wvalid),
    .axi1_wready     (axi1_wready),
    .axi1_wdata      (axi1_wdata),
    .axi1_wstrb      (axi1_wstrb),
    .axi1_wlast      (axi1_wlast),
    .axi1_bvalid     (axi1_bvalid),
    .axi1_bready     (axi1_bready),
    .axi1_bid        (axi1_bid),
    .axi1_bresp      (axi1_bresp),
    .cfg_awvalid     (cfg_awvalid),
    .cfg_awready     (cfg_awready),
    .cfg_awaddr      (cfg_awaddr),
    .cfg_wvalid      (cfg_wvalid),
    .cfg_wready      (cfg_wready),
    .cfg_wdata       (cfg_wdata),
    .cfg_wstrb       (cfg_wstrb),
    .cfg_bvalid      (cfg_bvalid),
    .cfg_bready      (cfg_bready),
    .cfg_bresp       (cfg_bresp),
    .cfg_arvalid     (cfg_arvalid),
    .cfg_arready     (cfg_arready),
    .cfg_araddr      (cfg_araddr),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rready      (cfg_rready),
    .cfg_rdata       (cfg_rdata),
    .cfg_rresp       (cfg_rresp)
  );

  // L2 models
  int unsigned l2_awready_percent [2];
  int unsigned l2_wready_percent [2];
  int unsigned l2_bvalid_percent [2];
  int unsigned l2_response_delay [2];
  int unsigned l2_response_jitter [2];
  logic l2_hold_responses [2];
  logic l2_hold_awready [2];
  logic l2_hold_wready [2];
  // W opens for one cycle in this many, AW likewise one cycle later; 0 leaves
  // the ready to the other settings
  int unsigned l2_aw_open_interval [2];
  int unsigned l2_w_open_interval [2];
  wire l2_aw_closed [2];
  wire l2_w_closed [2];
  int unsigned l2_errors_requested [2];
  logic l2_held_in_reset;
  logic l2_outputs_defined;
  logic l2_draining;

  wire l2_address_event [2];
  wire [39:0] l2_address_event_addr [2];
  wire l2_write_event [2];
  wire [39:0] l2_write_addr [2];
  wire [1:0] l2_write_id [2];
  wire [511:0] l2_write_data [2];
  wire [63:0] l2_write_strb [2];
  int unsigned l2_write_start [2];
  wire l2_response_event [2];
  wire [39:0] l2_response_addr [2];
  wire [1:0] l2_response_id [2];
  wire [1:0] l2_response_code [2];
  int unsigned l2_response_cycle [2];
  int unsigned l2_outstanding [2];
  int unsigned l2_writes_total [2];
  int unsigned l2_error_count [2];

  assign l2_w_closed[0] = l2_hold_wready[0] || (l2_w_open_interval[0] != 0 && cycle % l2_w_open_interval[0] != 0);
  assign l2_w_closed[1] = l2_hold_wready[1] || (l2_w_open_interval[1] != 0 && cycle % l2_w_open_interval[1] != 0);
  assign l2_aw_closed[0] = l2_hold_awready[0] || (l2_aw_open_interval[0] != 0 && (cycle + 1) % l2_aw_open_interval[0] != 0);
  assign l2_aw_closed[1] = l2_hold_awready[1] || (l2_aw_open_interval[1] != 0 && (cycle + 1) % l2_aw_open_interval[1] != 0);

  fbc_tb_l2 #(.PORT(0)) u_l2_0 (
    .clk                (clk),
    .cycle              (cycle),
    .held_in_reset      (l2_held_in_reset),
    .outputs_defined    (l2_outputs_defined),
    .draining           (l2_draining),
    .seed               (seed),
    .awready_percent    (l2_awready_percent[0]),
    .wready_percent     (l2_wready_percent[0]),
    .bvalid_percent     (l2_bvalid_percent[0]),
    .response_delay     (l2_response_delay[0]),
    .response_jitter    (l2_response_jitter[0]),
    .hold_responses     (l2_hold_responses[0]),
    .hold_awready       (l2_aw_closed[0]),
    .hold_wready        (l2_w_closed[0]),
    .errors_requested   (l2_errors_requested[0]),
    .awvalid            (axi0_awvalid),
    .awready            (l2_awready[0]),
    .awid               (axi0_awid),
    .awaddr             (axi0_awaddr),
    .awlen              (axi0_awlen),
    .awsize             (axi0_awsize),
    .awburst            (axi0_awburst),
    .wvalid             (axi0_wvalid),
    .wready             (l2_wready[0]),
    .wdata              (axi0_wdata),
    .wstrb              (axi0_wstrb),
    .wlast              (axi0_wlast),
    .bvalid             (l2_bvalid[0]),
    .bready             (axi0_bready),
    .bid                (l2_bid[0]),
    .bresp              (l2_bresp[0]),
    .address_event      (l2_address_event[0]),
    .address_event_addr (l2_address_event_addr[0]),
    .write_event        (l2_write_event[0]),
    .write_addr         (l2_write_addr[0]),
    .write_id           (l2_write_id[0]),
    .write_data         (l2_write_data[0]),
    .write_strb         (l2_write_strb[0]),
    .write_start        (l2_write_start[0]),
    .response_event     (l2_response_event[0]),
    .response_addr      (l2_response_addr[0]),
    .response_id        (l2_response_id[0]),
    .response_code      (l2_response_code[0]),
    .response_cycle     (l2_response_cycle[0]),
    .outstanding        (l2_outstanding[0]),
    .writes_total       (l2_writes_total[0]),
    .error_count        (l2_error_count[0])
  );

  fbc_tb_l2 #(.PORT(1)) u_l2_1 (
    .clk                (clk),
    .cycle              (cycle),
    .held_in_reset      (l2_held_in_reset),
    .outputs_defined    (l2_outputs_defined),
    .draining           (l2_draining),
    .seed               (seed),
    .awready_percent    (l2_awready_percent[1]),
    .wready_percent     (l2_wready_percent[1]),
    .bvalid_percent     (l2_bvalid_percent[1]),
    .response_delay     (l2_response_delay[1]),
    .response_jitter    (l2_response_jitter[1]),
    .hold_responses     (l2_hold_responses[1]),
    .hold_awready       (l2_aw_closed[1]),
    .hold_wready        (l2_w_closed[1]),
    .errors_requested   (l2_errors_requested[1]),
    .awvalid            (axi1_awvalid),
    .awready            (l2_awready[1]),
    .awid               (axi1_awid),
    .awaddr             (axi1_awaddr),
    .awlen              (axi1_awlen),
    .awsize             (axi1_awsize),
    .awburst            (axi1_awburst),
    .wvalid             (axi1_wvalid),
    .wready             (l2_wready[1]),
    .wdata              (axi1_wdata),
    .wstrb              (axi1_wstrb),
    .wlast              (axi1_wlast),
    .bvalid             (l2_bvalid[1]),
    .bready             (axi1_bready),
    .bid                (l2_bid[1]),
    .bresp              (l2_bresp[1]),
    .address_event      (l2_address_event[1]),
    .address_event_addr (l2_address_event_addr[1]),
    .write_event        (l2_write_event[1]),
    .write_addr         (l2_write_addr[1]),
    .write_id           (l2_write_id[1]),
    .write_data         (l2_write_data[1]),
    .write_strb         (l2_write_strb[1]),
    .write_start        (l2_write_start[1]),
    .response_event     (l2_response_event[1]),
    .response_addr      (l2_response_addr[1]),
    .response_id        (l2_response_id[1]),
    .response_code      (l2_response_code[1]),
    .response_cycle     (l2_response_cycle[1]),
    .outstanding        (l2_outstanding[1]),
    .writes_total       (l2_writes_total[1]),
    .error_count        (l2_error_count[1])
  );

  // AXI4-Lite master
  int unsigned cfg_request_count;
  logic cfg_request_write;
  logic [7:0] cfg_request_addr;
  logic [31:0] cfg_request_data;
  logic [3:0] cfg_request_strb;
  int unsigned cfg_request_order;
  int unsigned cfg_done_count;
  logic [31:0] cfg_done_data;
  logic [1:0] cfg_done_resp;
  logic cfg_done_aborted;
  int unsigned cfg_done_accept_edges;
  int unsigned cfg_done_release_edges;
  logic cfg_write_taken;
  int unsigned cfg_error_count;
  int unsigned cfg_side_count;
  logic [7:0] cfg_side_addr;
  int unsigned cfg_side_delay;
  int unsigned cfg_side_done_count;
  logic [31:0] cfg_side_done_data;

  fbc_tb_cfg u_cfg (
    .clk               (clk),
    .cfg_clk           (cfg_clk_out),
    .cfg_rst_drive     (cfg_rst_drive),
    .cycle             (cycle),
    .request_count     (cfg_request_count),
    .request_write     (cfg_request_write),
    .request_addr      (cfg_request_addr),
    .request_data      (cfg_request_data),
    .request_strb      (cfg_request_strb),
    .request_order     (cfg_request_order),
    .done_count        (cfg_done_count),
    .done_data         (cfg_done_data),
    .done_resp         (cfg_done_resp),
    .done_aborted      (cfg_done_aborted),
    .done_accept_edges (cfg_done_accept_edges),
    .done_release_edges (cfg_done_release_edges),
    .write_taken       (cfg_write_taken),
    .side_count        (cfg_side_count),
    .side_addr         (cfg_side_addr),
    .side_delay        (cfg_side_delay),
    .side_done_count   (cfg_side_done_count),
    .side_done_data    (cfg_side_done_data),
    .awvalid           (cfg_awvalid_q),
    .awready           (cfg_awready),
    .awaddr            (cfg_awaddr_q),
    .wvalid            (cfg_wvalid_q),
    .wready            (cfg_wready),
    .wdata             (cfg_wdata_q),
    .wstrb             (cfg_wstrb_q),
    .bvalid            (cfg_bvalid),
    .bready            (cfg_bready_q),
    .bresp             (cfg_bresp),
    .arvalid           (cfg_arvalid_q),
    .arready           (cfg_arready),
    .araddr            (cfg_araddr_q),
    .rvalid            (cfg_rvalid),
    .rready            (cfg_rready_q),
    .rdata             (cfg_rdata),
    .rresp             (cfg_rresp),
    .error_count       (cfg_error_count)
  );

  // case data
  logic [255:0] case_beats [MAX_CASES * 32];
  logic [127:0] case_headers [MAX_CASES];
  logic [127:0] case_bodies [MAX_CASES * 64];
  logic [31:0] count_word [1];

  function automatic int unsigned case_total(int unsigned index);
    return int'(case_headers[index][122:112]);
  endfunction

  function automatic int unsigned case_chunks(int unsigned index);
    return (case_total(index) + 63) / 64;
  endfunction

  function automatic logic [511:0] case_chunk(int unsigned index, int unsigned chunk);
    int unsigned line;
    line = index * 64 + chunk * 4;
    return {case_bodies[line + 3], case_bodies[line + 2], case_bodies[line + 1], case_bodies[line]};
  endfunction

  // error reporting
  function automatic void bench_error(input string text);
    $display("ERROR: cycle %0d: %s", cycle, text);
    error_total = error_total + 1;
    if (error_total >= 40) begin
      $display("BENCH FAIL: stopped after %0d errors", error_total);
      $finish;
    end
  endfunction

  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned mix(int unsigned value);
    int unsigned x;
    x = value * 32'h9E37_79B1 + 32'h7F4A_7C15;
    x = x ^ (x >> 15);
    x = x * 32'h85EB_CA6B;
    return x ^ (x >> 13);
  endfunction

  function automatic int unsigned slice_of_id(int unsigned port, int unsigned id);
    if (port == 0)
      return id < 2 ? id : id + 2;
    return id < 2 ? id + 2 : id + 4;
  endfunction

  // superblock versions, in the order they were queued
  int record_of [int unsigned];
  int unsigned record_count;
  int unsigned record_number [MAX_RECORDS];
  int unsigned record_versions [MAX_RECORDS];
  int unsigned version_case [VERSION_SLOTS];
  int unsigned version_epoch [VERSION_SLOTS];
  int unsigned version_t0 [VERSION_SLOTS];
  int unsigned version_t31 [VERSION_SLOTS];
  int unsigned version_first_write [VERSION_SLOTS];
  int unsigned version_body_done [VERSION_SLOTS];
  int unsigned version_memory_done [VERSION_SLOTS];
  logic version_line_full [VERSION_SLOTS];
  logic [15:0] version_written [VERSION_SLOTS];
  logic [15:0] version_answered [VERSION_SLOTS];
  logic version_lost [VERSION_SLOTS];
  logic version_bad_last [VERSION_SLOTS];
  int unsigned version_bad_beat [VERSION_SLOTS];

  function automatic int find_record(int unsigned number);
    if (record_of.exists(number))
      return record_of[number];
    return -1;
  endfunction

  function automatic int unsigned new_version(int unsigned number, int unsigned index);
    int record;
    int unsigned slot;
    record = find_record(number);
    if (record < 0) begin
      if (record_count >= MAX_RECORDS) begin
        bench_error("too many superblocks for the bench's tables");
        return 0;
      end
      record = int'(record_count);
      record_count = record_count + 1;
      record_of[number] = record;
      record_number[record] = number;
      record_versions[record] = 0;
    end
    if (record_versions[record] >= MAX_VERSIONS) begin
      bench_error($sformatf("superblock %0d queued more than %0d times", number, MAX_VERSIONS));
      return 0;
    end
    slot = record * MAX_VERSIONS + record_versions[record];
    record_versions[record] = record_versions[record] + 1;
    version_case[slot] = index;
    version_epoch[slot] = NEVER;
    version_t0[slot] = NEVER;
    version_t31[slot] = NEVER;
    version_first_write[slot] = NEVER;
    version_body_done[slot] = NEVER;
    version_memory_done[slot] = NEVER;
    version_line_full[slot] = 0;
    version_written[slot] = 0;
    version_answered[slot] = 0;
    version_lost[slot] = 0;
    version_bad_last[slot] = 0;
    version_bad_beat[slot] = NEVER;
    return slot;
  endfunction

  function automatic int unsigned slot_number(int unsigned slot);
    return record_number[slot / MAX_VERSIONS];
  endfunction

  // insertions per slice and line, for the eviction rules of the lookup check
  localparam int LINE_HISTORY = 8;
  int unsigned insert_t0 [512][LINE_HISTORY];
  int unsigned insert_tag [512][LINE_HISTORY];
  int unsigned insert_slot [512][LINE_HISTORY];
  int unsigned insert_next [512];

  function automatic int unsigned line_key(int unsigned number);
    return (number & 7) * 64 + ((number >> 5) & 63);
  endfunction

  function automatic void note_insertion(int unsigned slot);
    int unsigned number;
    int unsigned key;
    int unsigned position;
    number = slot_number(slot);
    key = line_key(number);
    position = insert_next[key] % LINE_HISTORY;
    insert_t0[key][position] = cycle;
    insert_tag[key][position] = number >> 11;
    insert_slot[key][position] = slot;
    insert_next[key] = insert_next[key] + 1;
  endfunction

  // Another tag took the line after this version began (possible), or its own header is
  // certainly in the slice because its body is done (certain).
  function automatic logic line_taken(int unsigned slot, int unsigned by_cycle, logic certain);
    int unsigned number;
    int unsigned key;
    int unsigned other;
    number = slot_number(slot);
    key = line_key(number);
    for (int i = 0; i < LINE_HISTORY; i++) begin
      if (i < insert_next[key] && insert_tag[key][i] != (number >> 11)
          && insert_t0[key][i] > version_t0[slot] && insert_t0[key][i] != NEVER
          && version_epoch[insert_slot[key][i]] == version_epoch[slot]) begin
        other = insert_slot[key][i];
        if (!certain && insert_t0[key][i] <= by_cycle)
          return 1;
        if (certain && version_body_done[other] != NEVER
            && version_body_done[other] + PENDING_SLACK < by_cycle)
          return 1;
      end
    end
    return 0;
  endfunction

  // memory image of the L2, by 64-byte chunk
  logic [511:0] memory_data [logic [33:0]];
  logic [63:0] memory_written [logic [33:0]];

  function automatic void memory_store(logic [39:0] addr, logic [511:0] data, logic [63:0] strb);
    logic [33:0] key;
    logic [511:0] old_data;
    logic [63:0] old_written;
    key = addr[39:6];
    old_data = memory_data.exists(key) ? memory_data[key] : 512'b0;
    old_written = memory_written.exists(key) ? memory_written[key] : 64'b0;
    for (int b = 0; b < 64; b++) begin
      if (strb[b])
        old_data[8 * b +: 8] = data[8 * b +: 8];
    end
    memory_data[key] = old_data;
    memory_written[key] = old_written | strb;
  endfunction

  // writes waiting for their responses, per port and ID
  localparam int KIND_BODY = 0;
  localparam int KIND_LINE = 1;
  localparam int KIND_OTHER = 2;
  int unsigned wait_kind [2][4][B_DEPTH];
  logic [39:0] wait_addr [2][4][B_DEPTH];
  int unsigned wait_slot [2][4][B_DEPTH];
  int unsigned wait_chunk [2][4][B_DEPTH];
  int unsigned wait_line_slots [2][4][B_DEPTH][4];
  int unsigned wait_head [2][4];
  int unsigned wait_tail [2][4];

  // traffic statistics
  longint unsigned strobed_bytes;
  int unsigned body_writes;
  int unsigned line_writes;
  int unsigned error_responses_seen [2];
  int unsigned responses_seen [2];

  // header line writes of slice 0, for the eviction sequence
  localparam int LINE_LOG = 256;
  logic [39:0] line_log_addr [LINE_LOG];
  logic [3:0] line_log_mask [LINE_LOG];
  logic [511:0] line_log_data [LINE_LOG];
  int unsigned line_log_count;

  // reset tracking
  int unsigned epoch;
  logic core_reset_active;
  logic core_reset_released;
  int unsigned reset_assert_cycle;
  int unsigned reset_release_cycle;
  int unsigned reset_end_cycle;
  int unsigned core_resets_seen;
  logic ready_check_pending;
  logic tile_taken_since_reset [2];
  logic lookup_phase_known;
  int unsigned lookup_phase;
  logic cfg_reset_active;
  logic enable_state;
  logic enable_write_in_flight;
  int unsigned enable_clear_cycle;
  int unsigned base_superblocks;
  int unsigned base_chunks;
  int unsigned base_lookups;
  int unsigned base_hits;
  logic alternation_check_on;
  int unsigned last_grant_port;
  int unsigned first_beat_waiting [2];
  int unsigned both_low_cycles;
  int unsigned cycles_since_both_low;
  int unsigned cfg_clock_previous;
  int unsigned cfg_clock_checks;
  logic cfg_clock_check_on;

  // first ready cycle of each port after a reset: tile0, tile1, hdr, cfg AW, W and AR
  localparam int FIRST_PORTS = 6;
  int unsigned cfg_reset_assert_cycle;
  logic first_armed [FIRST_PORTS];
  logic first_seen [FIRST_PORTS];
  logic first_taken [FIRST_PORTS];
  int unsigned first_cycle [FIRST_PORTS];

  // ready edge of tile0, tile1 and the lookup port after a core reset
  int unsigned ready_origin;
  logic ready_edge_armed [3];
  logic ready_enable_kept;
  int unsigned ready_edges_checked [3];

  // cycles of the events that the counters count, since the last core reset
  int unsigned superblock_end_log [$];
  int unsigned response_log [$];
  int unsigned lookup_log [$];
  int unsigned hit_log [$];
  int unsigned ar_cycle;
  logic [7:0] ar_addr;
  logic cfg_edge_seen;
  // the first cfg_clk_out edge after a power-up applies the reset, so the cfg_ outputs are not
  // yet defined before it
  int unsigned cfg_edges_since_power_up;
  logic cfg_low_previous;
  logic cfg_ar_previous;
  logic [7:0] cfg_araddr_previous;
  logic cfg_ready_previous [3];
  logic cfg_valid_previous [3];
  int unsigned counter_reads_checked;
  int unsigned counter_reads_between;
  int unsigned counter_reads_later;

  // write effect: first cycle in which cfg_bvalid of the current write is seen high
  logic cfg_bvalid_previous;
  int unsigned write_effect_cycle;
  int unsigned enable_off_cycle;
  int unsigned enable_edge_starts;
  // first beats after ENABLE was cleared, counted in clk edges from the edge that raised cfg_bvalid
  // of the write, or from the first edge after cfg_rst_n fell
  int unsigned enable_reset_cycle;
  int unsigned enable_latest_write_edge;
  int unsigned enable_latest_reset_edge;
  int unsigned enable_late_starts;
  int unsigned frame_error_cycle;

  // lookups by slice
  int unsigned lookup_slice_count [8];
  int unsigned lookup_slice_worst [8];

  // tile drivers
  int unsigned send_queue [2][SEND_DEPTH];
  int unsigned send_head [2];
  int unsigned send_tail [2];
  logic tile_busy [2];
  int unsigned tile_slot [2];
  int unsigned tile_beat [2];
  logic tile_abort [2];
  int unsigned tile_valid_percent;
  // valid offered every other cycle instead of at random
  logic tile_valid_alternate;
  logic tile_scramble;
  longint unsigned beats_taken [2];
  longint unsigned beats_total;
  int unsigned superblocks_taken;
  int unsigned superblocks_completed;
  longint unsigned rate_start_beats;
  longint unsigned rate_end_beats;
  int unsigned rate_start_cycle;
  int unsigned rate_end_cycle;
  int unsigned rate_start_writes;
  int unsigned rate_end_writes;

  // lookup driver
  int unsigned lookup_queue [LOOKUP_DEPTH];
  int unsigned lookup_queue_head;
  int unsigned lookup_queue_tail;
  int unsigned flood_list [32];
  int unsigned flood_length;
  int unsigned flood_position;
  logic flood_on;
  int unsigned expect_number [LOOKUP_DEPTH];
  int unsigned expect_cycle [LOOKUP_DEPTH];
  int unsigned expect_epoch [LOOKUP_DEPTH];
  int unsigned expect_head;
  int unsigned expect_tail;
  int unsigned lookup_unchecked_until;
  int unsigned lookups_accepted;
  int unsigned lookups_answered;
  int unsigned lookup_hits;
  int unsigned lookup_pendings;
  int unsigned lookup_misses;
  int unsigned lookup_worst_latency;
  int unsigned poll_number;
  int unsigned poll_hit_cycle;
  logic poll_on;
  logic answer_hit [LOOKUP_DEPTH];
  logic answer_pending [LOOKUP_DEPTH];
  logic [127:0] answer_data [LOOKUP_DEPTH];

  // body chunk and header line writes seen at the L2
  function automatic void body_write(int unsigned port, int unsigned id, logic [39:0] addr,
                                     logic [511:0] data, logic [63:0] strb, int unsigned start);
    logic [39:0] offset;
    int unsigned number;
    int unsigned chunk;
    int record;
    int unsigned slot;
    logic found;
    logic [511:0] expected;
    offset = addr - BODY_BASE;
    number = int'(offset[39:10]);
    chunk = int'(offset[9:6]);
    if ((number & 7) != slice_of_id(port, id))
      bench_error($sformatf("axi%0d ID %0d wrote a body chunk of superblock %0d, which belongs to slice %0d",
                            port, id, number, number & 7));
    record = find_record(number);
    found = 0;
    if (record >= 0) begin
      for (int v = 0; v < int'(record_versions[record]) && !found; v++) begin
        slot = record * MAX_VERSIONS + v;
        if (chunk < case_chunks(version_case[slot]) && !version_written[slot][chunk]
            && version_t0[slot] != NEVER)
          found = 1;
      end
    end
    if (!found) begin
      bench_error($sformatf("axi%0d: body chunk %0d of superblock %0d at %h was not expected (not sent, past the body's end, or written twice)",
                            port, chunk, number, addr));
      return;
    end
    expected = case_chunk(version_case[slot], chunk);
    if (version_lost[slot]) begin
      for (int half = 0; half < 2; half++) begin
        if (strb[32 * half +: 32] != 0 && strb[32 * half +: 32] != 32'hFFFF_FFFF)
          bench_error($sformatf("axi%0d: body chunk at %h beat %0d has partial strobes %h",
                                port, addr, half, strb[32 * half +: 32]));
        if (strb[32 * half +: 32] != 0 && data[256 * half +: 256] != expected[256 * half +: 256])
          bench_error($sformatf("axi%0d: body chunk at %h beat %0d differs from the model", port, addr, half));
      end
    end else begin
      if (strb != 64'hFFFF_FFFF_FFFF_FFFF)
        bench_error($sformatf("axi%0d: body chunk at %h has strobes %h, expected all set", port, addr, strb));
      if (data != expected)
        bench_error($sformatf("axi%0d: body chunk %0d of superblock %0d differs from the model:\n  seen     %h\n  expected %h",
                              port, chunk, number, data, expected));
    end
    version_written[slot][chunk] = 1;
    if (version_first_write[slot] == NEVER || start < version_first_write[slot])
      version_first_write[slot] = start;
    wait_kind[port][id][wait_tail[port][id] % B_DEPTH] = KIND_BODY;
    wait_slot[port][id][wait_tail[port][id] % B_DEPTH] = slot;
    wait_chunk[port][id][wait_tail[port][id] % B_DEPTH] = chunk;
    body_writes = body_writes + 1;
  endfunction

  function automatic void line_write(int unsigned port, int unsigned id, logic [39:0] addr,
                                     logic [511:0] data, logic [63:0] strb, int unsigned start);
    logic [39:0] offset;
    int unsigned line;
    int unsigned number;
    int record;
    int unsigned slot;
    int unsigned best;
    logic [15:0] slot_strb;
    logic [127:0] header;
    logic [3:0] mask;
    logic relaxed;
    logic matched;
    offset = addr - HDR_BASE;
    line = int'(offset[39:6]);
    relaxed = core_reset_active || cycle <= reset_end_cycle + 2;
    mask = 0;
    if ((line & 7) != slice_of_id(port, id))
      bench_error($sformatf("axi%0d ID %0d wrote header line %h of slice %0d", port, id, addr, line & 7));
    for (int k = 0; k < 4; k++) begin
      wait_line_slots[port][id][wait_tail[port][id] % B_DEPTH][k] = NEVER;
      slot_strb = strb[16 * k +: 16];
      header = data[128 * k +: 128];
      number = ((line >> 3) << 5) | (k << 3) | (line & 7);
      if (slot_strb == 0)
        continue;
      mask[k] = 1;
      if (slot_strb != 16'hFFFF) begin
        bench_error($sformatf("axi%0d: header line %h slot %0d has partial strobes %h", port, addr, k, slot_strb));
        continue;
      end
      record = find_record(number);
      if (record < 0) begin
        bench_error($sformatf("axi%0d: header line %h holds slot %0d (superblock %0d), which was never sent",
                              port, addr, k, number));
        continue;
      end

      // newest version whose body had every response before the line write began
      best = NEVER;
      for (int v = 0; v < int'(record_versions[record]); v++) begin
        slot = record * MAX_VERSIONS + v;
        if (version_body_done[slot] != NEVER && version_body_done[slot] < start)
          best = slot;
      end
      matched = 0;
      if (best != NEVER && case_headers[version_case[best]] == header) begin
        matched = 1;
        wait_line_slots[port][id][wait_tail[port][id] % B_DEPTH][k] = best;
      end else begin
        for (int v = 0; v < int'(record_versions[record]) && !matched; v++) begin
          slot = record * MAX_VERSIONS + v;
          if (case_headers[version_case[slot]] == header && version_t0[slot] != NEVER) begin
            matched = 1;
            if (version_body_done[slot] == NEVER || version_body_done[slot] >= start)
              bench_error($sformatf("axi%0d: header line %h carries superblock %0d before every chunk of its body had its response",
                                    port, addr, number));
            else if (!relaxed)
              bench_error($sformatf("axi%0d: header line %h carries an older header of superblock %0d",
                                    port, addr, number));
            wait_line_slots[port][id][wait_tail[port][id] % B_DEPTH][k] = slot;
          end
        end
      end
      if (!matched)
        bench_error($sformatf("axi%0d: header line %h slot %0d (superblock %0d) holds %h, which is no header sent for it",
                              port, addr, k, number, header));
    end
    if (mask == 0 && !relaxed)
      bench_error($sformatf("axi%0d: header line %h written with no strobe set", port, addr));
    wait_kind[port][id][wait_tail[port][id] % B_DEPTH] = KIND_LINE;
    line_writes = line_writes + 1;
    if (port == 0 && id == 0 && line_log_count < LINE_LOG) begin
      line_log_addr[line_log_count] = addr;
      line_log_mask[line_log_count] = mask;
      line_log_data[line_log_count] = data;
      line_log_count = line_log_count + 1;
    end
  endfunction

  // A write is a body chunk when its offset from the body base names a superblock the bench
  // sent; offsets wrap at 40 bits, because the largest superblock numbers carry past the top.
  function automatic void l2_write(int unsigned port, logic [39:0] addr, int unsigned id,
                                   logic [511:0] data, logic [63:0] strb, int unsigned start);
    logic [39:0] body_offset;
    logic [39:0] line_offset;
    body_offset = addr - BODY_BASE;
    line_offset = addr - HDR_BASE;
    if (wait_tail[port][id] - wait_head[port][id] >= B_DEPTH)
      bench_error("more writes waiting for responses than the bench tracks");
    wait_addr[port][id][wait_tail[port][id] % B_DEPTH] = addr;
    for (int b = 0; b < 64; b++)
      strobed_bytes = strobed_bytes + strb[b];
    if (find_record(int'(body_offset[39:10])) >= 0) begin
      body_write(port, id, addr, data, strb, start);
    end else if (line_offset < 40'h4_0000_0000) begin
      line_write(port, id, addr, data, strb, start);
    end else begin
      bench_error($sformatf("axi%0d: write to %h, outside the body and header buffers of the superblocks sent", port, addr));
      wait_kind[port][id][wait_tail[port][id] % B_DEPTH] = KIND_OTHER;
    end
    wait_tail[port][id] = wait_tail[port][id] + 1;
    memory_store(addr, data, strb);
  endfunction

  // an address on AW marks the start of coding before the write itself completes
  function automatic void l2_address(logic [39:0] addr);
    logic [39:0] offset;
    int record;
    int unsigned slot;
    offset = addr - BODY_BASE;
    record = find_record(int'(offset[39:10]));
    if (record < 0)
      return;
    for (int v = 0; v < int'(record_versions[record]); v++) begin
      slot = record * MAX_VERSIONS + v;
      if (version_t0[slot] != NEVER && !version_written[slot][offset[9:6]]
          && int'(offset[9:6]) < int'(case_chunks(version_case[slot]))) begin
        if (version_first_write[slot] == NEVER)
          version_first_write[slot] = cycle - 1;
        return;
      end
    end
  endfunction

  function automatic void l2_response(int unsigned port, logic [39:0] addr, int unsigned id,
                                      logic [1:0] code, int unsigned when);
    int unsigned index;
    int unsigned slot;
    int unsigned chunks;
    responses_seen[port] = responses_seen[port] + 1;
    response_log.push_back(when);
    if (code != 0)
      error_responses_seen[port] = error_responses_seen[port] + 1;
    if (wait_head[port][id] == wait_tail[port][id]) begin
      bench_error($sformatf("axi%0d: response for ID %0d with no write waiting", port, id));
      return;
    end
    index = wait_head[port][id] % B_DEPTH;
    wait_head[port][id] = wait_head[port][id] + 1;
    if (wait_addr[port][id][index] != addr)
      bench_error($sformatf("axi%0d: response order mixed up for ID %0d", port, id));
    if (wait_kind[port][id][index] == KIND_BODY) begin
      slot = wait_slot[port][id][index];
      version_answered[slot][wait_chunk[port][id][index]] = 1;
      chunks = case_chunks(version_case[slot]);
      if (version_answered[slot] == 16'((32'd1 << chunks) - 1))
        version_body_done[slot] = when;
    end else if (wait_kind[port][id][index] == KIND_LINE) begin
      for (int k = 0; k < 4; k++) begin
        slot = wait_line_slots[port][id][index][k];
        if (slot != NEVER && version_memory_done[slot] == NEVER) begin
          version_memory_done[slot] = when;
          version_line_full[slot] = wait_line_slots[port][id][index][0] != NEVER
                                    && wait_line_slots[port][id][index][1] != NEVER
                                    && wait_line_slots[port][id][index][2] != NEVER
                                    && wait_line_slots[port][id][index][3] != NEVER;
        end
      end
    end
  endfunction

  // Allowed outcomes of a lookup accepted at edge 'accepted' and seen at edge 'seen'. The
  // slice reads its SRAM at accepted + 2. Versions are walked from the newest down, because a
  // superblock that is staged but not yet begun still answers with what the slice held before.
  function automatic void allowed_outcomes(int record, int newest, int unsigned accepted, int unsigned seen,
                                           int unsigned lookup_epoch, inout logic allow_miss,
                                           inout logic allow_pending, inout logic [MAX_VERSIONS-1:0] allow_hit);
    int unsigned slot;
    logic begun;
    int v;
    v = record < 0 ? -1 : newest;
    forever begin
      if (v < 0) begin
        allow_miss = 1;
        break;
      end
      slot = record * MAX_VERSIONS + v;
      if (version_t0[slot] == NEVER || version_t0[slot] > accepted + 2) begin
        v = v - 1;
        continue;
      end
      if (version_epoch[slot] != lookup_epoch || version_lost[slot]) begin
        allow_miss = 1;
        break;
      end
      begun = version_first_write[slot] != NEVER && version_first_write[slot] <= accepted + 2;
      if (version_body_done[slot] == NEVER || version_body_done[slot] + PENDING_SLACK >= accepted)
        allow_pending = 1;
      // A full line is clean once written, so another tag takes it without a write, in an
      // insert that may wait for that write's response and then for the slice's own SRAM
      // cycles. Its headers may then hit for as long as a header may take to complete.
      if (version_body_done[slot] != NEVER && version_body_done[slot] < seen) begin
        if (!(line_taken(slot, accepted, 1) && version_memory_done[slot] != NEVER
              && version_memory_done[slot] + (version_line_full[slot] ? PENDING_SLACK : RESPONSE_SLACK) < accepted))
          allow_hit[v] = 1;
      end
      if (line_taken(slot, accepted + 2, 0) && version_memory_done[slot] != NEVER
          && version_memory_done[slot] < seen)
        allow_miss = 1;
      if (begun)
        break;
      v = v - 1;
    end
  endfunction

  function automatic void lookup_response(int unsigned index);
    int unsigned number;
    int unsigned accepted;
    int unsigned latency;
    int record;
    logic allow_miss;
    logic allow_pending;
    logic [MAX_VERSIONS-1:0] allow_hit;
    logic hit_matches;
    string outcome;
    number = expect_number[index];
    accepted = expect_cycle[index];
    latency = cycle - 1 - accepted;
    answer_hit[lookups_answered % LOOKUP_DEPTH] = hdr_rsp_hit;
    answer_pending[lookups_answered % LOOKUP_DEPTH] = hdr_rsp_pending;
    answer_data[lookups_answered % LOOKUP_DEPTH] = hdr_rsp_data;
    lookups_answered = lookups_answered + 1;
    if (latency > lookup_worst_latency)
      lookup_worst_latency = latency;
    lookup_slice_count[number & 7] = lookup_slice_count[number & 7] + 1;
    if (latency > lookup_slice_worst[number & 7])
      lookup_slice_worst[number & 7] = latency;
    if (latency != LOOKUP_LATENCY)
      bench_error($sformatf("lookup of superblock %0d accepted at %0d answered after edge %0d, expected edge %0d",
                            number, accepted, latency, LOOKUP_LATENCY));
    if (hdr_rsp_hit && hdr_rsp_pending)
      bench_error($sformatf("lookup of superblock %0d answered both hit and pending", number));
    if (!hdr_rsp_hit && hdr_rsp_data != 0)
      bench_error($sformatf("lookup of superblock %0d: data %h on a response that is no hit", number, hdr_rsp_data));
    if (hdr_rsp_hit) begin
      lookup_hits = lookup_hits + 1;
      hit_log.push_back(cycle);
    end else if (hdr_rsp_pending)
      lookup_pendings = lookup_pendings + 1;
    else
      lookup_misses = lookup_misses + 1;
    if (poll_on && number == poll_number && hdr_rsp_hit && poll_hit_cycle == NEVER)
      poll_hit_cycle = cycle;
    if (cycle < lookup_unchecked_until || expect_epoch[index] != epoch)
      return;

    record = find_record(number);
    allow_miss = 0;
    allow_pending = 0;
    allow_hit = 0;
    allowed_outcomes(record, record < 0 ? -1 : int'(record_versions[record]) - 1, accepted, cycle,
                     expect_epoch[index], allow_miss, allow_pending, allow_hit);
    outcome = hdr_rsp_hit ? "hit" : (hdr_rsp_pending ? "pending" : "miss");
    if (hdr_rsp_hit) begin
      hit_matches = 0;
      for (int v = 0; v < MAX_VERSIONS; v++) begin
        if (allow_hit[v] && case_headers[version_case[record * MAX_VERSIONS + v]] == hdr_rsp_data)
          hit_matches = 1;
      end
      if (!hit_matches)
        bench_error($sformatf("lookup of superblock %0d accepted at %0d: hit with %h, allowed: miss %0d pending %0d hit on versions %b",
                              number, accepted, hdr_rsp_data, allow_miss, allow_pending, allow_hit));
    end else if ((hdr_rsp_pending && !allow_pending) || (!hdr_rsp_pending && !allow_miss)) begin
      bench_error($sformatf("lookup of superblock %0d accepted at %0d: %s, allowed: miss %0d pending %0d hit on versions %b",
                            number, accepted, outcome, allow_miss, allow_pending, allow_hit));
    end
  endfunction

  // tile port beats
  function automatic void tile_accept(int unsigned port);
    int unsigned slot;
    slot = tile_slot[port];
    if (!tile_busy[port]) begin
      bench_error($sformatf("tile%0d: beat taken while the bench offered none", port));
      return;
    end
    if (core_reset_active && cycle >= reset_assert_cycle + PORT_STOP)
      bench_error($sformatf("tile%0d: beat taken while the core is in reset", port));
    if (tile_beat[port] == 0) begin
      version_t0[slot] = cycle;
      version_epoch[slot] = epoch;
      if (core_reset_active)
        version_lost[slot] = 1;
      if (!enable_state && !(enable_write_in_flight && cfg_write_taken) && cycle > enable_clear_cycle + 24)
        bench_error($sformatf("tile%0d: superblock %0d taken while CTRL.ENABLE is 0", port, slot_number(slot)));
      if (enable_off_cycle != NEVER && cycle > enable_off_cycle + 1) begin
        enable_late_starts = enable_late_starts + 1;
        bench_error($sformatf("tile%0d: superblock %0d begun %0d cycles after cfg_bvalid of the write that cleared CTRL.ENABLE",
                              port, slot_number(slot), cycle - enable_off_cycle + 1));
      end else if (enable_off_cycle != NEVER && cycle >= enable_off_cycle)
        enable_edge_starts = enable_edge_starts + 1;
      if (enable_off_cycle != NEVER && !(enable_write_in_flight && cfg_write_taken)
          && cycle + 1 - enable_off_cycle > enable_latest_write_edge)
        enable_latest_write_edge = cycle + 1 - enable_off_cycle;
      if (enable_reset_cycle != NEVER && !(enable_write_in_flight && cfg_write_taken)) begin
        if (cycle + 1 - enable_reset_cycle > enable_latest_reset_edge)
          enable_latest_reset_edge = cycle + 1 - enable_reset_cycle;
        if (cycle > enable_reset_cycle + 7) begin
          enable_late_starts = enable_late_starts + 1;
          bench_error($sformatf("tile%0d: superblock %0d begun on clk edge %0d after cfg_rst_n fell", port,
                                slot_number(slot), cycle + 1 - enable_reset_cycle));
        end
      end
      note_insertion(slot);
      superblocks_taken = superblocks_taken + 1;
      if (alternation_check_on && tile_busy[1 - port] && tile_beat[1 - port] == 0
          && first_beat_waiting[1 - port] != NEVER && cycle > first_beat_waiting[1 - port] + 34
          && last_grant_port == port
          && (slot_number(tile_slot[1 - port]) & 7) == (slot_number(slot) & 7))
        bench_error($sformatf("tile%0d granted slice %0d twice in a row while tile%0d waited from cycle %0d",
                              port, slot_number(slot) & 7, 1 - port, first_beat_waiting[1 - port]));
      last_grant_port = port;
      first_beat_waiting[port] = NEVER;
      tile_taken_since_reset[port] = 1;
    end
    if (port == 0 && (version_bad_beat[slot] == tile_beat[port]
                      || (version_bad_last[slot] && (tile_beat[port] == 15 || tile_beat[port] == 31))))
      frame_error_cycle = cycle;
    tile_beat[port] = tile_beat[port] + 1;
    beats_taken[port] = beats_taken[port] + 1;
    beats_total = beats_total + 1;
    if (beats_total == rate_start_beats) begin
      rate_start_cycle = cycle;
      rate_start_writes = l2_writes_total[0] + l2_writes_total[1];
    end
    if (beats_total == rate_end_beats) begin
      rate_end_cycle = cycle;
      rate_end_writes = l2_writes_total[0] + l2_writes_total[1];
    end
    if (tile_beat[port] == 32) begin
      version_t31[slot] = cycle;
      superblock_end_log.push_back(cycle);
      tile_busy[port] = 0;
      tile_beat[port] = 0;
      superblocks_completed = superblocks_completed + 1;
    end
  endfunction

  function automatic void tile_drive(int unsigned port, logic ready);
    logic waiting;
    logic present;
    int unsigned slot;
    int unsigned beat;
    int unsigned junk;
    logic [29:0] number;
    waiting = tile_valid_q[port] && !ready;
    if (tile_abort[port]) begin
      if (tile_busy[port] && tile_beat[port] > 0) begin
        version_lost[tile_slot[port]] = 1;
        tile_busy[port] = 0;
        tile_beat[port] = 0;
      end
      tile_abort[port] = 0;
      waiting = 0;
    end
    if (!tile_busy[port] && send_head[port] != send_tail[port]) begin
      tile_slot[port] = send_queue[port][send_head[port] % SEND_DEPTH];
      send_head[port] = send_head[port] + 1;
      tile_busy[port] = 1;
      tile_beat[port] = 0;
    end
    if (tile_valid_alternate)
      present = tile_busy[port] && (waiting || (cycle + port) % 2 == 0);
    else
      present = tile_busy[port] && (waiting || (next_random() % 100) < tile_valid_percent);
    slot = tile_slot[port];
    beat = tile_beat[port];
    if (present && beat == 0 && first_beat_waiting[port] == NEVER)
      first_beat_waiting[port] = cycle + 1;
    if (!tile_busy[port])
      first_beat_waiting[port] = NEVER;
    junk = mix(slot * 32 + beat + port * 65536);
    number = slot_number(slot);
    tile_valid_q[port] <= present;
    if (beat == 0 || !tile_scramble)
      tile_addr_q[port] <= {number, junk[9:0]};
    else
      tile_addr_q[port] <= {junk[7:0], mix(junk)};
    tile_data_q[port] <= case_beats[version_case[slot] * 32 + beat];
    tile_last_q[port] <= version_bad_last[slot] ? (beat == 15) : (beat == 31 || beat == version_bad_beat[slot]);
  endfunction

  // lookup port
  logic lookup_from_queue;

  function automatic void lookup_drive(logic fired);
    int unsigned number;
    int unsigned junk;
    logic present;
    if (fired && lookup_from_queue)
      lookup_queue_head = lookup_queue_head + 1;
    else if (fired)
      flood_position = flood_position + 1;
    if (hdr_valid_q && !fired)
      return;
    present = 0;
    number = 0;
    lookup_from_queue = 0;
    if (lookup_queue_head != lookup_queue_tail) begin
      present = 1;
      lookup_from_queue = 1;
      number = lookup_queue[lookup_queue_head % LOOKUP_DEPTH];
    end else if (flood_on && flood_length != 0) begin
      present = 1;
      number = flood_list[flood_position % flood_length];
    end
    junk = mix(number + lookups_accepted);
    hdr_valid_q <= present;
    hdr_addr_q <= {number[29:0], junk[9:0]};
  endfunction

  // one step of the bench at every clk edge
  always @(posedge clk) begin : bench_step
    logic tile_ready_now [2];
    logic lookup_fired;
    tile_ready_now[0] = tile0_ready;
    tile_ready_now[1] = tile1_ready;

    // watchdog
    if (cycle >= watchdog_cycles) begin
      $display("ERROR: cycle %0d: watchdog, the run did not finish", cycle);
      $display("BENCH FAIL");
      $finish;
    end

    // resets
    l2_held_in_reset <= !rst_drive && !cfg_rst_drive;
    both_low_cycles = (!rst_drive && !cfg_rst_drive) ? both_low_cycles + 1 : 0;
    cycles_since_both_low = both_low_cycles != 0 ? 0 : cycles_since_both_low + 1;
    l2_outputs_defined <= both_low_cycles >= 5;
    if (!rst_drive && !core_reset_active) begin
      core_reset_active = 1;
      core_reset_released = 0;
      reset_assert_cycle = cycle;
      core_resets_seen = core_resets_seen + 1;
      epoch = epoch + 1;
      for (int slot = 0; slot < int'(record_count) * MAX_VERSIONS; slot++) begin
        if (version_t0[slot] != NEVER && version_memory_done[slot] == NEVER)
          version_lost[slot] = 1;
      end
      tile_abort[0] = 1;
      tile_abort[1] = 1;
      lookup_phase_known = 0;
      lookup_unchecked_until = cycle + RESET_SYNC + LOOKUP_LATENCY + 4;
    end
    if (core_reset_active && rst_drive && !core_reset_released) begin
      core_reset_released = 1;
      reset_release_cycle = cycle;
      tile_abort[0] = 1;
      tile_abort[1] = 1;
    end
    if (core_reset_active && core_reset_released && l2_outstanding[0] == 0 && l2_outstanding[1] == 0
        && !l2_held_in_reset && cycle > reset_release_cycle) begin
      core_reset_active = 0;
      reset_end_cycle = cycle;
      base_superblocks = superblocks_taken;
      base_chunks = l2_writes_total[0] + l2_writes_total[1];
      base_lookups = lookups_accepted;
      base_hits = lookup_hits;
      superblock_end_log.delete();
      response_log.delete();
      lookup_log.delete();
      hit_log.delete();
      ready_check_pending = 1;
      tile_taken_since_reset[0] = 0;
      tile_taken_since_reset[1] = 0;
    end
    if (!cfg_rst_drive && !cfg_reset_active) begin
      cfg_reset_active = 1;
      cfg_reset_assert_cycle = cycle;
      if (enable_state) begin
        enable_clear_cycle = cycle;
        enable_reset_cycle = cycle;
      end
      enable_state = 0;
    end
    if (cfg_rst_drive)
      cfg_reset_active = 0;

    l2_draining <= core_reset_active && cycle + 1 >= reset_assert_cycle + RESET_SYNC + 2
                   && (rst_drive || cfg_rst_drive);

    // cfg_clk_out keeps toggling unless both resets are low
    if (cfg_clock_check_on) begin
      if (!rst_drive && !cfg_rst_drive) begin
        if (both_low_cycles > 4 && cfg_clk_out)
          bench_error("cfg_clk_out high while both resets are low");
      end else if (both_low_cycles == 0 && cycle > 2 && cycles_since_both_low > RESET_SYNC && cfg_clock_previous != 2
                   && cfg_clk_out == cfg_clock_previous[0] && !l2_held_in_reset) begin
        bench_error("cfg_clk_out did not toggle on this clk edge");
      end
      cfg_clock_previous = {31'b0, cfg_clk_out};
      cfg_clock_checks = cfg_clock_checks + 1;
    end
    if (!rst_drive && !cfg_rst_drive)
      cfg_clock_previous = 2;

    // L2 events from the previous edge
    for (int port = 0; port < 2; port++) begin
      if (l2_address_event[port])
        l2_address(l2_address_event_addr[port]);
      if (l2_write_event[port])
        l2_write(port, l2_write_addr[port], l2_write_id[port], l2_write_data[port], l2_write_strb[port],
                 l2_write_start[port]);
      if (l2_response_event[port])
        l2_response(port, l2_response_addr[port], l2_response_id[port], l2_response_code[port],
                    l2_response_cycle[port]);
    end

    // Both resets low: the L2 forgets every write with the engines. The model sees the pins one
    // edge late, so a response it gives on the first edge is still counted above.
    if (l2_held_in_reset) begin
      for (int port = 0; port < 2; port++) begin
        for (int id = 0; id < 4; id++)
          wait_head[port][id] = wait_tail[port][id];
      end
    end

    // write effect and AR handshake edges, seen from the cfg_ pins
    if (cfg_bvalid && !cfg_bvalid_previous && cfg_request_write && cfg_done_count != cfg_request_count) begin
      write_effect_cycle = cycle;
      if (cfg_request_addr[7:2] == 6'h00 && cfg_request_strb[0])
        enable_off_cycle = cfg_request_data[0] ? NEVER : cycle;
    end
    cfg_bvalid_previous = cfg_bvalid;

    // A cfg_clk_out edge is known one clk edge later, when the clock is seen high. The divider
    // is held through a power-up reset with cfg_clk_out low.
    cfg_edge_seen = cfg_low_previous && cfg_clk_out === 1'b1;
    if (!rst_drive && !cfg_rst_drive)
      cfg_edges_since_power_up = 0;
    else if (cfg_edge_seen && cfg_edges_since_power_up < 1000)
      cfg_edges_since_power_up = cfg_edges_since_power_up + 1;
    if (cfg_edge_seen && cfg_ar_previous) begin
      ar_cycle = cycle - 1;
      ar_addr = cfg_araddr_previous;
    end

    // first ready cycle of each port after a reset
    if (core_reset_active && cycle == reset_assert_cycle + RESET_SYNC) begin
      for (int port = 0; port < 3; port++) begin
        first_armed[port] = 1;
        first_seen[port] = 0;
      end
    end
    if (cfg_reset_active && cycle == cfg_reset_assert_cycle + 10) begin
      for (int port = 3; port < FIRST_PORTS; port++) begin
        first_armed[port] = 1;
        first_seen[port] = 0;
      end
    end
    for (int port = 0; port < FIRST_PORTS; port++) begin
      logic ready_now;
      logic valid_now;
      case (port)
        0: begin ready_now = tile_ready_now[0]; valid_now = tile_valid_q[0]; end
        1: begin ready_now = tile_ready_now[1]; valid_now = tile_valid_q[1]; end
        2: begin ready_now = hdr_req_ready; valid_now = hdr_valid_q; end
        default: begin ready_now = cfg_ready_previous[port - 3]; valid_now = cfg_valid_previous[port - 3]; end
      endcase
      if (first_armed[port] && (port < 3 || (cfg_edge_seen && cfg_edges_since_power_up >= 2)) && ready_now === 1'b1) begin
        first_armed[port] = 0;
        first_seen[port] = 1;
        first_taken[port] = valid_now;
        first_cycle[port] = port < 3 ? cycle : cycle - 1;
      end
    end

    // ready edge after a core reset, for a tile port only with ENABLE at 1 all through the reset
    if (core_reset_active && cycle == reset_assert_cycle) begin
      for (int port = 0; port < 3; port++)
        ready_edge_armed[port] = 1;
      ready_enable_kept = 1;
    end
    if (!enable_state)
      ready_enable_kept = 0;
    if (core_reset_active && (!core_reset_released || (l2_bvalid[0] && axi0_bready) || (l2_bvalid[1] && axi1_bready)))
      ready_origin = cycle;
    for (int port = 0; port < 3; port++) begin
      logic ready_now;
      int unsigned ready_edge;
      ready_now = port < 2 ? tile_ready_now[port] : hdr_req_ready;
      ready_edge = port < 2 ? TILE_READY_EDGE : LOOKUP_READY_EDGE;
      if (ready_edge_armed[port] && cycle >= reset_assert_cycle + PORT_STOP && ready_now === 1'b1) begin
        ready_edge_armed[port] = 0;
        if (port == 2 || ready_enable_kept) begin
          if (!core_reset_released || cycle != ready_origin + ready_edge + 1)
            bench_error($sformatf("%s ready from clk edge %0d after the core reset, expected edge %0d", first_port_name(port),
                                  cycle - 1 - ready_origin, ready_edge));
          ready_edges_checked[port] = ready_edges_checked[port] + 1;
        end
      end
    end

    cfg_low_previous = cfg_clk_out === 1'b0;
    cfg_ar_previous = cfg_arvalid_q && cfg_arready;
    cfg_araddr_previous = cfg_araddr_q;
    cfg_ready_previous[0] = cfg_awready;
    cfg_ready_previous[1] = cfg_wready;
    cfg_ready_previous[2] = cfg_arready;
    cfg_valid_previous[0] = cfg_awvalid_q;
    cfg_valid_previous[1] = cfg_wvalid_q;
    cfg_valid_previous[2] = cfg_arvalid_q;

    // tile ports
    for (int port = 0; port < 2; port++) begin
      if (tile_valid_q[port] && tile_ready_now[port])
        tile_accept(port);
    end

    // lookup port
    lookup_fired = hdr_valid_q && hdr_req_ready;
    if (core_reset_active && cycle >= reset_assert_cycle + PORT_STOP && hdr_req_ready)
      bench_error("hdr_req_ready high while the core is in reset");
    if (lookup_fired) begin
      if (expect_tail - expect_head >= LOOKUP_DEPTH)
        bench_error("too many lookups in flight for the bench");
      expect_number[expect_tail % LOOKUP_DEPTH] = int'(hdr_addr_q[39:10]);
      expect_cycle[expect_tail % LOOKUP_DEPTH] = cycle;
      expect_epoch[expect_tail % LOOKUP_DEPTH] = epoch;
      expect_tail = expect_tail + 1;
      lookups_accepted = lookups_accepted + 1;
      lookup_log.push_back(cycle);
    end
    if (hdr_rsp_valid) begin
      if (expect_head == expect_tail) begin
        if (cycle >= lookup_unchecked_until)
          bench_error("hdr_rsp_valid with no lookup outstanding");
      end else begin
        lookup_response(expect_head % LOOKUP_DEPTH);
        expect_head = expect_head + 1;
      end
    end
    while (expect_head != expect_tail && cycle > expect_cycle[expect_head % LOOKUP_DEPTH] + LOOKUP_LATENCY + 1) begin
      if (cycle >= lookup_unchecked_until && expect_epoch[expect_head % LOOKUP_DEPTH] == epoch)
        bench_error($sformatf("lookup of superblock %0d accepted at %0d got no response",
                              expect_number[expect_head % LOOKUP_DEPTH], expect_cycle[expect_head % LOOKUP_DEPTH]));
      expect_head = expect_head + 1;
    end

    if (scan_out != 0 && core_resets_seen > 0 && !core_reset_active)
      bench_error($sformatf("scan_out %b with test_mode at 0", scan_out));

    // reserved lookup cycle and readiness after a reset
    if (!core_reset_active) begin
      if (!lookup_phase_known && hdr_req_ready) begin
        lookup_phase_known = 1;
        lookup_phase = 0;
      end else if (lookup_phase_known) begin
        lookup_phase = lookup_phase + 1;
        if (hdr_req_ready != (lookup_phase % 8 != 7))
          bench_error($sformatf("hdr_req_ready %0d in cycle %0d after the core reset, expected low only in every eighth",
                                hdr_req_ready, lookup_phase));
      end
      if (ready_check_pending && cycle > reset_end_cycle + 8 + RESET_SYNC) begin
        ready_check_pending = 0;
        if (!lookup_phase_known)
          bench_error($sformatf("lookup port not ready within %0d cycles of the end of the core reset", 8 + RESET_SYNC));
        for (int port = 0; port < 2; port++) begin
          if (enable_state && tile_busy[port] && !tile_taken_since_reset[port])
            bench_error($sformatf("tile%0d: no beat taken within %0d cycles of the end of the core reset",
                                  port, 8 + RESET_SYNC));
        end
      end
    end

    // next values
    for (int port = 0; port < 2; port++)
      tile_drive(port, tile_ready_now[port]);
    lookup_drive(lookup_fired);

    cycle <= cycle + 1;
  end

  // test sequence helpers
  task automatic wait_cycles(input int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  function automatic logic register_mapped(logic [7:0] addr);
    case (addr[7:2])
      6'h00, 6'h01, 6'h02, 6'h04, 6'h05, 6'h06, 6'h07, 6'h08, 6'h09, 6'h0A, 6'h0B: return 1;
      default: return 0;
    endcase
  endfunction

  task automatic cfg_access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                            input logic [3:0] strb, input int unsigned order,
                            output logic [31:0] read_data, output logic [1:0] resp, output logic aborted);
    cfg_request_write = write;
    cfg_request_addr = addr;
    cfg_request_data = data;
    cfg_request_strb = strb;
    cfg_request_order = order;
    cfg_request_count = cfg_request_count + 1;
    while (cfg_done_count != cfg_request_count)
      @(posedge clk);
    read_data = cfg_done_data;
    resp = cfg_done_resp;
    aborted = cfg_done_aborted;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic [1:0] resp;
    logic aborted;
    if (addr == REG_CTRL && data[0] && !enable_state)
      enable_write_in_flight = 1;
    cfg_access(1, addr, data, 4'hF, next_random() % 3, unused, resp, aborted);
    if (enable_write_in_flight && !aborted) begin
      enable_state = 1;
      enable_reset_cycle = NEVER;
    end
    enable_write_in_flight = 0;
    if (aborted)
      bench_error($sformatf("AXI4-Lite write to %h was cut off by a reset", addr));
    else if (resp != (register_mapped(addr) ? 2'd0 : 2'd2))
      bench_error($sformatf("AXI4-Lite write to %h answered %0d", addr, resp));
    if (addr == REG_CTRL && !data[0] && enable_state) begin
      enable_state = 0;
      enable_clear_cycle = cycle;
    end
  endtask

  task automatic reg_write_strobes(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] unused;
    logic [1:0] resp;
    logic aborted;
    cfg_access(1, addr, data, strb, next_random() % 3, unused, resp, aborted);
    if (aborted || resp != 0)
      bench_error($sformatf("AXI4-Lite write to %h with strobes %b: response %0d", addr, strb, resp));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    logic aborted;
    cfg_access(0, addr, 0, 0, 0, data, resp, aborted);
    if (aborted)
      bench_error($sformatf("AXI4-Lite read of %h was cut off by a reset", addr));
    else if (resp != (register_mapped(addr) ? 2'd0 : 2'd2))
      bench_error($sformatf("AXI4-Lite read of %h answered %0d", addr, resp));
    if (!register_mapped(addr) && data != 0)
      bench_error($sformatf("unmapped register %h read %h", addr, data));
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask))
      bench_error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, expected, mask));
  endtask

  // resets, released a fraction of a cycle after an edge
  task automatic release_resets(input logic core, input logic config_port);
    @(posedge clk);
    #(period_ns * (0.2 + 0.6 * real'(next_random() % 100) / 100.0));
    if (core)
      rst_drive = 1;
    if (config_port)
      cfg_rst_drive = 1;
  endtask

  task automatic assert_resets(input logic core, input logic config_port);
    @(posedge clk);
    #(period_ns * (0.2 + 0.6 * real'(next_random() % 100) / 100.0));
    if (core)
      rst_drive = 0;
    if (config_port)
      cfg_rst_drive = 0;
  endtask

  task automatic power_up(input int unsigned cycles);
    rst_drive = 0;
    cfg_rst_drive = 0;
    wait_cycles(cycles);
    release_resets(1, 1);
  endtask

  task automatic configure();
    reg_write(REG_BODY_BASE_LO, BODY_BASE[31:0] | 32'h3FF);
    reg_write(REG_BODY_BASE_HI, {24'hFF_FFFF, BODY_BASE[39:32]});
    reg_write(REG_HDR_BASE_LO, HDR_BASE[31:0] | 32'h3F);
    reg_write(REG_HDR_BASE_HI, {24'hFF_FFFF, HDR_BASE[39:32]});
    reg_expect(REG_BODY_BASE_LO, 32'hFFFF_FFFF, BODY_BASE[31:0], "body base, low word");
    reg_expect(REG_BODY_BASE_HI, 32'hFFFF_FFFF, {24'b0, BODY_BASE[39:32]}, "body base, high word");
    reg_expect(REG_HDR_BASE_LO, 32'hFFFF_FFFF, HDR_BASE[31:0], "header base, low word");
    reg_expect(REG_HDR_BASE_HI, 32'hFFFF_FFFF, {24'b0, HDR_BASE[39:32]}, "header base, high word");
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after enable");
  endtask

  function automatic int unsigned queue_superblock(int unsigned port, int unsigned number, int unsigned index);
    int unsigned slot;
    slot = new_version(number, index);
    send_queue[port][send_tail[port] % SEND_DEPTH] = slot;
    send_tail[port] = send_tail[port] + 1;
    return slot;
  endfunction

  function automatic void queue_lookup(int unsigned number);
    lookup_queue[lookup_queue_tail % LOOKUP_DEPTH] = number;
    lookup_queue_tail = lookup_queue_tail + 1;
  endfunction

  task automatic wait_sent();
    while (send_head[0] != send_tail[0] || send_head[1] != send_tail[1] || tile_busy[0] || tile_busy[1])
      @(posedge clk);
  endtask

  task automatic wait_lookups();
    while (lookup_queue_head != lookup_queue_tail || hdr_valid_q || expect_head != expect_tail)
      @(posedge clk);
  endtask

  // STATUS.IDLE and an L2 with nothing outstanding
  task automatic wait_idle(input int unsigned limit);
    logic [31:0] status;
    int unsigned start;
    wait_sent();
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[1] && l2_outstanding[0] == 0 && l2_outstanding[1] == 0)
        break;
      if (cycle > start + limit) begin
        bench_error($sformatf("STATUS.IDLE not set within %0d cycles (STATUS %h)", limit, status));
        break;
      end
    end
  endtask

  task automatic flush(output logic busy_seen);
    logic [31:0] status;
    int unsigned start;
    reg_write(REG_CTRL, {30'b0, 1'b1, enable_state});
    start = cycle;
    busy_seen = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[0])
        busy_seen = 1;
      if (!status[0])
        break;
      if (cycle > start + 20000) begin
        bench_error("STATUS.FLUSH_BUSY still set 20000 cycles after the flush");
        break;
      end
    end
    reg_expect(REG_CTRL, 32'h2, 32'h0, "CTRL.FLUSH reads 0");
    while (l2_outstanding[0] != 0 || l2_outstanding[1] != 0)
      @(posedge clk);
  endtask

  // L2 memory against the model, newest version of every superblock that was not lost
  task automatic check_memory(output int unsigned checked);
    int unsigned slot;
    int unsigned number;
    int unsigned chunks;
    int unsigned most_chunks;
    logic [33:0] key;
    logic [39:0] line_addr;
    logic [63:0] written;
    logic [127:0] header;
    int unsigned k;
    checked = 0;
    for (int record = 0; record < int'(record_count); record++) begin
      slot = NEVER;
      most_chunks = 0;
      for (int v = 0; v < int'(record_versions[record]); v++) begin
        if (version_t0[record * MAX_VERSIONS + v] != NEVER) begin
          slot = record * MAX_VERSIONS + v;
          if (case_chunks(version_case[slot]) > most_chunks)
            most_chunks = case_chunks(version_case[slot]);
        end
      end
      if (slot == NEVER || version_lost[slot])
        continue;
      number = record_number[record];
      chunks = case_chunks(version_case[slot]);
      if (version_t31[slot] == NEVER)
        bench_error($sformatf("superblock %0d: not every beat was taken", number));
      if (version_body_done[slot] == NEVER)
        bench_error($sformatf("superblock %0d: body chunks %b of %0d written, %b answered",
                              number, version_written[slot], chunks, version_answered[slot]));
      for (int i = 0; i < 16; i++) begin
        key = 34'((BODY_BASE + 40'(number) * 1024 + 40'(i) * 64) >> 6);
        if (i < int'(chunks)) begin
          if (!memory_written.exists(key) || memory_written[key] != 64'hFFFF_FFFF_FFFF_FFFF)
            bench_error($sformatf("superblock %0d: body chunk %0d not fully written in memory", number, i));
          else if (memory_data[key] != case_chunk(version_case[slot], i))
            bench_error($sformatf("superblock %0d: body chunk %0d in memory differs from the model", number, i));
        end else if (i >= int'(most_chunks)) begin
          if (memory_written.exists(key) && memory_written[key] != 0)
            bench_error($sformatf("superblock %0d: chunk %0d past the body's end was written", number, i));
        end
      end
      line_addr = HDR_BASE + 40'({number[29:5], number[2:0]}) * 64;
      key = line_addr[39:6];
      k = (number >> 3) & 3;
      written = memory_written.exists(key) ? memory_written[key] : 64'b0;
      header = memory_data.exists(key) ? memory_data[key][128 * k +: 128] : 128'b0;
      if (written[16 * k +: 16] != 16'hFFFF)
        bench_error($sformatf("superblock %0d: header not in memory at line %h slot %0d", number, line_addr, k));
      else if (header != case_headers[version_case[slot]])
        bench_error($sformatf("superblock %0d: header in memory %h, expected %h", number, header,
                              case_headers[version_case[slot]]));
      checked = checked + 1;
    end
  endtask

  task automatic check_counters();
    reg_expect(REG_SB_COUNT, 32'hFFFF_FFFF, superblocks_taken - base_superblocks, "SB_COUNT");
    reg_expect(REG_CHUNK_COUNT, 32'hFFFF_FFFF, l2_writes_total[0] + l2_writes_total[1] - base_chunks, "CHUNK_COUNT");
    reg_expect(REG_LOOKUP_COUNT, 32'hFFFF_FFFF, lookups_accepted - base_lookups, "LOOKUP_COUNT");
    reg_expect(REG_HIT_COUNT, 32'hFFFF_FFFF, lookup_hits - base_hits, "HIT_COUNT");
  endtask

  function automatic real tile_rate();
    if (rate_end_cycle == NEVER || rate_start_cycle == NEVER || rate_end_cycle <= rate_start_cycle) begin
      bench_error("the rate window was not reached");
      return 0.0;
    end
    return real'(rate_end_beats - rate_start_beats) * 32.0 / real'(rate_end_cycle - rate_start_cycle);
  endfunction

  // the window skips the first and last eighth of the beats
  function automatic void set_rate_window(longint unsigned beats);
    rate_start_beats = beats_total + beats / 8;
    rate_end_beats = beats_total + beats - beats / 8;
    rate_start_cycle = NEVER;
    rate_end_cycle = NEVER;
  endfunction

  task automatic finish_run();
    if (lookup_queue_head != lookup_queue_tail)
      bench_error("lookups left unsent at the end of the run");
    for (int port = 0; port < 2; port++) begin
      if (l2_outstanding[port] != 0)
        bench_error($sformatf("axi%0d: %0d writes or responses still open at the end of the run",
                              port, l2_outstanding[port]));
      for (int id = 0; id < 4; id++) begin
        if (wait_head[port][id] != wait_tail[port][id])
          bench_error($sformatf("axi%0d ID %0d: writes without responses at the end of the run", port, id));
      end
    end
    $display("ready edge after a core reset checked %0d times on tile0, %0d on tile1 and %0d on hdr_req",
             ready_edges_checked[0], ready_edges_checked[1], ready_edges_checked[2]);
    error_total = error_total + l2_error_count[0] + l2_error_count[1] + cfg_error_count;
    $display("run %s: %0d cycles, %0d superblocks taken, %0d chunks written, %0d lookups, %0d errors",
             test_name, cycle, superblocks_taken, l2_writes_total[0] + l2_writes_total[1], lookups_accepted,
             error_total);
    if (error_total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic load_set(input string name, input int unsigned first, input int unsigned room);
    string directory;
    int unsigned count;
    directory = {"tests/cases/", name};
    count_word[0] = 0;
    $readmemh({directory, "/count.hex"}, count_word);
    count = count_word[0];
    if (count == 0 || count > room) begin
      bench_error($sformatf("case set %s: count %0d unreadable or above the %0d the bench holds", name, count, room));
      return;
    end
    $readmemh({directory, "/beats.hex"}, case_beats, first * 32, (first + count) * 32 - 1);
    $readmemh({directory, "/headers.hex"}, case_headers, first, first + count - 1);
    $readmemh({directory, "/bodies.hex"}, case_bodies, first * 64, (first + count) * 64 - 1);
    for (int i = 0; i < int'(count); i++) begin
      if (!case_headers[first + i][127])
        bench_error($sformatf("case set %s: header %0d not read", name, i));
    end
  endtask

  // runs
  task automatic run_workload();
    int unsigned checked;
    logic busy_seen;
    real rate;
    power_up(20);
    configure();
    set_rate_window(512 * 32);
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      for (int i = 0; i < 128; i++) begin
        int unsigned number;
        number = repeat_index * 128 + i;
        void'(queue_superblock(number % 2, number, SET_RENDERED + i));
      end
    end
    wait_idle(20000);
    rate = tile_rate();
    flush(busy_seen);
    check_memory(checked);
    if (checked != 512)
      bench_error($sformatf("%0d superblocks checked in memory, expected 512", checked));
    check_counters();
    $display("FIGURE tile_bytes_per_cycle %.2f", rate);
    $display("FIGURE compression_ratio %.3f", real'(superblocks_taken) * 1024.0 / real'(strobed_bytes));
    if (rate < 62.7)
      bench_error($sformatf("tile ports carried %.2f bytes a cycle, below the specification's 62.7", rate));
  endtask

  task automatic run_lookup();
    int unsigned checked;
    logic busy_seen;
    power_up(20);
    configure();

    // first lookups after power-up miss, in every slice
    for (int i = 0; i < 16; i++)
      queue_lookup(i * 9 + 3);
    wait_lookups();

    // lookups while the small set is coded in every slice
    for (int i = 0; i < 8; i++)
      void'(queue_superblock(i % 2, 40 + i, SET_SMALL + i));
    for (int step = 0; step < 400; step++) begin
      queue_lookup(40 + step % 8);
      @(posedge clk);
    end
    wait_idle(20000);
    for (int i = 0; i < 64; i++)
      queue_lookup(40 + i % 8);
    wait_lookups();

    // two superblocks a slice with their beats far apart, so that each subblock is read from the
    // staging SRAM as soon as its second row is written, over rows left by other content
    tile_valid_percent = 8;
    for (int i = 0; i < 16; i++)
      void'(queue_superblock(i % 2, 48 + i, SET_RENDERED + 72 + i));
    wait_sent();
    tile_valid_percent = 100;
    wait_idle(20000);

    // a full line in every slice, then the flush, then hits from clean lines
    for (int i = 0; i < 32; i++)
      void'(queue_superblock(i % 2, 64 + i, SET_RENDERED + 40 + i));
    wait_idle(20000);
    for (int i = 0; i < 32; i++)
      queue_lookup(64 + i);
    flush(busy_seen);
    for (int i = 0; i < 40; i++)
      queue_lookup(i < 32 ? 64 + i : 40 + i % 8);

    // never written, in every slice and with other tags
    for (int i = 0; i < 16; i++)
      queue_lookup(96 + i);
    for (int i = 0; i < 8; i++)
      queue_lookup(40 + i + 2048 * (i + 1));
    wait_lookups();
    check_memory(checked);
    check_counters();
    if (lookup_hits == 0 || lookup_misses == 0)
      bench_error($sformatf("lookup run saw %0d hits and %0d misses", lookup_hits, lookup_misses));
    $display("lookup outcomes: %0d hits, %0d pending, %0d misses", lookup_hits, lookup_pendings, lookup_misses);
    for (int s = 0; s < 8; s++) begin
      $display("slice %0d: %0d lookups, worst %0d cycles from acceptance", s, lookup_slice_count[s],
               lookup_slice_worst[s]);
      if (lookup_slice_count[s] == 0)
        bench_error($sformatf("slice %0d was never looked up", s));
      else if (lookup_slice_worst[s] > 8)
        bench_error($sformatf("slice %0d answered a lookup after %0d cycles, above the specification's 8", s,
                              lookup_slice_worst[s]));
    end
    $display("FIGURE lookup_cycles %0d", lookup_worst_latency);
  endtask

  // both ports stream numbers first, first + 1, ... from a case set, alternating ports
  function automatic void stream(int unsigned first, int unsigned count, int unsigned set_first,
                                 int unsigned set_count);
    for (int unsigned i = 0; i < count; i++)
      void'(queue_superblock((first + i) % 2, first + i, set_first + i % set_count));
  endfunction

  task automatic wait_reset_end();
    while (core_reset_active)
      @(posedge clk);
    wait_cycles(8 + RESET_SYNC);
  endtask

  task automatic core_reset_pulse(input int unsigned length);
    assert_resets(1, 0);
    wait_cycles(length);
    release_resets(1, 0);
  endtask

  // A reset held low over exactly 'edges' rising edges of clk, asserted and released at the same
  // phase of the clock period, so that it lasts exactly the specified minimum.
  task automatic reset_exact(input logic core, input logic config_port, input int unsigned edges);
    real phase;
    @(posedge clk);
    phase = period_ns * (0.2 + 0.6 * real'(next_random() % 100) / 100.0);
    #(phase);
    if (core)
      rst_drive = 0;
    if (config_port)
      cfg_rst_drive = 0;
    repeat (edges) @(posedge clk);
    #(phase);
    if (core)
      rst_drive = 1;
    if (config_port)
      cfg_rst_drive = 1;
  endtask

  function automatic string first_port_name(int unsigned port);
    case (port)
      0: return "tile0";
      1: return "tile1";
      2: return "hdr_req";
      3: return "cfg_aw";
      4: return "cfg_w";
      default: return "cfg_ar";
    endcase
  endfunction

  // the transfer offered through the reset was taken in the port's first ready cycle
  function automatic void expect_first(input int unsigned port, input string what);
    if (!first_seen[port])
      bench_error($sformatf("%s: %s never ready after the reset", what, first_port_name(port)));
    else if (!first_taken[port])
      bench_error($sformatf("%s: %s ready again at %0d with no transfer offered", what, first_port_name(port),
                            first_cycle[port]));
    else
      $display("%s: %s took its first transfer in its first ready cycle, %0d", what, first_port_name(port),
               first_cycle[port]);
  endfunction

  function automatic int unsigned events_up_to(int unsigned kind, int unsigned last);
    int unsigned count;
    case (kind)
      0: begin
        count = superblock_end_log.size();
        while (count > 0 && superblock_end_log[count - 1] > last)
          count = count - 1;
      end
      1: begin
        count = response_log.size();
        while (count > 0 && response_log[count - 1] > last)
          count = count - 1;
      end
      2: begin
        count = lookup_log.size();
        while (count > 0 && lookup_log[count - 1] > last)
          count = count - 1;
      end
      default: begin
        count = hit_log.size();
        while (count > 0 && hit_log[count - 1] > last)
          count = count - 1;
      end
    endcase
    return count;
  endfunction

  // A counter counts an event from the edge after it (the second edge after a superblock's last
  // beat), and a read returns the count after the edge before its AR handshake or after the
  // handshake edge itself. Hits are logged where the bench sees hdr_rsp_valid, one edge after
  // the edge that raised it.
  task automatic counter_read_checked(input int unsigned kind);
    logic [7:0] addr;
    logic [31:0] value;
    int unsigned earliest;
    int unsigned latest;
    int unsigned lag;
    addr = kind == 0 ? REG_SB_COUNT : (kind == 1 ? REG_CHUNK_COUNT : (kind == 2 ? REG_LOOKUP_COUNT : REG_HIT_COUNT));
    lag = kind == 0 ? 2 : (kind == 3 ? 0 : 1);
    ar_cycle = NEVER;
    reg_read(addr, value);
    if (ar_cycle == NEVER || ar_addr != addr) begin
      bench_error($sformatf("read of %h: no AR handshake seen at the pins", addr));
      return;
    end
    earliest = events_up_to(kind, ar_cycle - 1 - lag);
    latest = events_up_to(kind, ar_cycle - lag);
    if (value < earliest || value > latest)
      bench_error($sformatf("read of %h with its AR handshake at %0d returned %0d, expected %0d to %0d",
                            addr, ar_cycle, value, earliest, latest));
    if (earliest != latest)
      counter_reads_between = counter_reads_between + 1;
    if (value == latest && earliest != latest)
      counter_reads_later = counter_reads_later + 1;
    counter_reads_checked = counter_reads_checked + 1;
  endtask

  task automatic finish_traffic(input string what);
    int unsigned checked;
    logic busy_seen;
    wait_idle(40000);
    flush(busy_seen);
    check_memory(checked);
    $display("%s: %0d superblocks checked in memory", what, checked);
  endtask

  task automatic set_l2_normal();
    for (int port = 0; port < 2; port++) begin
      l2_awready_percent[port] = 100;
      l2_wready_percent[port] = 100;
      l2_bvalid_percent[port] = 100;
      l2_response_delay[port] = 4;
      l2_response_jitter[port] = 0;
      l2_hold_responses[port] = 0;
      l2_hold_awready[port] = 0;
      l2_hold_wready[port] = 0;
      l2_aw_open_interval[port] = 0;
      l2_w_open_interval[port] = 0;
    end
  endtask

  task automatic run_flood();
    real rate;
    int unsigned slice;
    logic sent;
    sent = 0;
    power_up(20);
    configure();
    slice = 3;
    poll_number = 8 * 20 + slice;
    poll_on = 1;
    flood_list[0] = poll_number;
    for (int i = 1; i < 16; i++)
      flood_list[i] = slice + 8 * (i * 7 + 2048 * (i % 3));
    flood_length = 16;
    flood_position = 0;
    flood_on = 1;
    set_rate_window(256 * 32);
    stream(0, 256, SET_RENDERED, 128);

    // counters read while the traffic and the lookups go on
    fork
      begin
        wait_sent();
        sent = 1;
      end
      begin
        for (int unsigned read_index = 0; !sent; read_index++) begin
          counter_read_checked(read_index % 4);
          wait_cycles(next_random() % 4);
        end
      end
    join
    rate = tile_rate();
    $display("%0d counter reads checked during the traffic, %0d with an event on the edge before the AR handshake (%0d of them counted)",
             counter_reads_checked, counter_reads_between, counter_reads_later);
    if (counter_reads_checked < 40)
      bench_error($sformatf("only %0d counter reads during the traffic", counter_reads_checked));
    wait_idle(20000);
    wait_cycles(64);
    flood_on = 0;
    wait_lookups();
    if (poll_hit_cycle == NEVER)
      bench_error($sformatf("the polled header of superblock %0d never appeared", poll_number));
    else
      $display("polled superblock %0d: beat 0 taken at %0d, body done at %0d, first hit seen at %0d",
               poll_number, version_t0[find_record(poll_number) * MAX_VERSIONS],
               version_body_done[find_record(poll_number) * MAX_VERSIONS], poll_hit_cycle);
    finish_traffic("flood");
    check_counters();
    $display("lookup outcomes: %0d hits, %0d pending, %0d misses", lookup_hits, lookup_pendings, lookup_misses);
    $display("FIGURE flood_tile_bytes_per_cycle %.2f", rate);
    $display("FIGURE lookup_cycles %0d", lookup_worst_latency);
    if (rate < 62.7)
      bench_error($sformatf("tile rate %.2f bytes a cycle under a one-slice lookup flood, below 62.7", rate));
  endtask

  // rst_n in each beat of a burst and with responses outstanding
  task automatic run_rst_burst();
    int unsigned first;
    power_up(20);
    configure();
    first = 0;
    for (int point = 0; point < 6; point++) begin
      int unsigned start;
      set_l2_normal();
      l2_response_delay[0] = 24;
      l2_response_delay[1] = 24;
      if (point == 0)
        l2_hold_wready[0] = 1;
      if (point == 2)
        l2_wready_percent[0] = 50;
      if (point == 5)
        l2_awready_percent[0] = 0;
      stream(first, 48, SET_RENDERED, 128);
      first = first + 64;
      start = cycle;

      // the point in the burst at which the reset is asserted
      forever begin
        @(posedge clk);
        if (cycle > start + 20000) begin
          bench_error($sformatf("reset point %0d never reached", point));
          break;
        end
        if (point == 0 && axi0_awvalid && l2_awready[0])
          break;
        if (point == 1 && axi0_wvalid && l2_wready[0] && !axi0_wlast && l2_outstanding[0] > 2)
          break;
        if (point == 2 && axi0_wvalid && !l2_wready[0] && axi0_wlast)
          break;
        if (point == 3 && axi0_wvalid && l2_wready[0] && axi0_wlast && l2_outstanding[0] > 2)
          break;
        if (point == 4 && l2_outstanding[0] > 4 && !axi0_wvalid && !axi0_awvalid)
          break;
        if (point == 5 && axi0_wvalid && l2_wready[0] && !axi0_wlast)
          break;
      end
      if (point == 4) begin
        l2_hold_responses[0] = 1;
        l2_hold_responses[1] = 1;
      end
      $display("reset point %0d at cycle %0d, %0d writes open at axi0", point, cycle, l2_outstanding[0]);
      assert_resets(1, 0);
      send_head[0] = send_tail[0];
      send_head[1] = send_tail[1];
      if (point == 0 || point == 5) begin
        wait_cycles(6);
        l2_hold_wready[0] = 0;
        l2_awready_percent[0] = 100;
      end
      wait_cycles(8);
      release_resets(1, 0);
      wait_cycles(30);
      set_l2_normal();
      wait_reset_end();
      check_counters();
    end

    // traffic after the last reset
    set_l2_normal();
    stream(first, 64, SET_RENDERED, 128);
    finish_traffic("after the resets");
    check_counters();
  endtask

  // reset rules: each reset alone in traffic, with first-cycle accesses, and a long drain
  task automatic run_reset_alone();
    logic [31:0] value;
    logic [1:0] resp;
    logic aborted;
    int unsigned first;
    int unsigned slot;
    power_up(20);
    configure();

    // rst_n alone, minimum length, at a random point of the traffic
    stream(0, 96, SET_RENDERED, 128);
    flood_list[0] = 5;
    flood_list[1] = 6;
    flood_list[2] = 17;
    flood_list[3] = 40;
    flood_length = 4;
    flood_on = 1;
    wait_cycles(600 + next_random() % 400);
    send_head[0] = send_tail[0];
    send_head[1] = send_tail[1];
    stream(200, 32, SET_SMALL, 8);
    reset_exact(1, 0, 8);
    reg_read(REG_STATUS, value);
    wait_reset_end();
    flood_on = 0;
    wait_lookups();
    for (int port = 0; port < 3; port++)
      expect_first(port, "rst_n alone");

    // first lookups after the reset miss, counters and ERROR restart from zero
    for (int i = 0; i < 8; i++)
      queue_lookup(i + 8);
    wait_lookups();
    reg_expect(REG_ERROR, 32'hF, 32'h0, "ERROR after rst_n");
    reg_expect(REG_CTRL, 32'h1, 32'h1, "CTRL.ENABLE kept through rst_n");
    reg_expect(REG_BODY_BASE_LO, 32'hFFFF_FFFF, BODY_BASE[31:0], "body base kept through rst_n");
    finish_traffic("after rst_n alone");
    check_counters();

    // cfg_rst_n alone, minimum length, during traffic, after a framing error on tile0
    first = 400;
    slot = queue_superblock(0, first + 100, SET_SMALL + 2);
    version_bad_last[slot] = 1;
    stream(first, 64, SET_RENDERED, 128);
    wait_cycles(300 + next_random() % 300);
    reg_expect(REG_ERROR, 32'hF, 32'h1, "ERROR.TILE0_FRAME before cfg_rst_n");
    slot = queue_superblock(0, first + 200, SET_SMALL + 3);

    // A write-1-to-clear of ERROR and a read of CTRL are offered while cfg_rst_n is low. Both
    // must be taken in the port's first ready cycle and act as on any other cycle.
    fork
      begin
        reset_exact(0, 1, 16);
      end
      begin
        wait_cycles(6);
        cfg_side_addr = REG_CTRL;
        cfg_side_delay = 0;
        cfg_side_count = cfg_side_count + 1;
        cfg_access(1, REG_ERROR, 32'h1, 4'hF, 0, value, resp, aborted);
        if (aborted || resp != 0)
          bench_error($sformatf("write of ERROR offered in cfg_rst_n: aborted %0d, response %0d", aborted, resp));
        while (cfg_side_done_count != cfg_side_count)
          @(posedge clk);
      end
    join
    if (cfg_done_release_edges > 5)
      bench_error($sformatf("AXI4-Lite write offered in reset taken %0d cfg_clk_out edges after cfg_rst_n rose",
                            cfg_done_release_edges));
    for (int port = 3; port < FIRST_PORTS; port++)
      expect_first(port, "cfg_rst_n alone");
    if (cfg_side_done_data != 0)
      bench_error($sformatf("CTRL read in the first ready cycle after cfg_rst_n returned %h", cfg_side_done_data));
    reg_expect(REG_ERROR, 32'hF, 32'h0, "ERROR after the write-1-to-clear taken in the first ready cycle");
    reg_expect(REG_CTRL, 32'h3, 32'h0, "CTRL after cfg_rst_n");
    reg_expect(REG_HDR_BASE_LO, 32'hFFFF_FFFF, HDR_BASE[31:0], "header base kept through cfg_rst_n");
    wait_cycles(200);
    if (version_t0[slot] != NEVER)
      bench_error("a superblock was taken after cfg_rst_n before ENABLE was set again");
    reg_write(REG_CTRL, 32'h1);
    finish_traffic("after cfg_rst_n alone");
    check_counters();

    // long drain: responses held 200 cycles past the minimum reset length
    first = 600;
    stream(first, 48, SET_RENDERED, 128);
    wait_cycles(300);
    l2_hold_responses[0] = 1;
    l2_hold_responses[1] = 1;
    wait_cycles(40);
    send_head[0] = send_tail[0];
    send_head[1] = send_tail[1];
    stream(first + 64, 16, SET_SMALL, 8);
    for (int i = 0; i < 4; i++)
      queue_lookup(first + i);
    if (l2_outstanding[0] + l2_outstanding[1] == 0)
      bench_error("no response outstanding when the drain reset was asserted");
    reset_exact(1, 0, 8);
    wait_cycles(40);
    reg_expect(REG_STATUS, 32'h4, 32'h4, "STATUS.CORE_RESET while the engines drain");

    // a flush written while the core is held in reset does nothing, then or later
    reg_write(REG_CTRL, 32'h3);
    wait_cycles(160);
    reg_expect(REG_STATUS, 32'h4, 32'h4, "STATUS.CORE_RESET while the engines drain");
    if (!core_reset_active)
      bench_error("the bench saw the core reset end while responses were held");
    l2_hold_responses[0] = 0;
    l2_hold_responses[1] = 0;
    wait_reset_end();
    reg_expect(REG_STATUS, 32'h5, 32'h0, "STATUS.CORE_RESET and FLUSH_BUSY after the drain");
    for (int i = 0; i < 4; i++)
      reg_expect(REG_STATUS, 32'h1, 32'h0, "FLUSH_BUSY after a flush written in the core reset");
    finish_traffic("after the long drain");
    check_counters();
    if (cfg_clock_checks == 0)
      bench_error("cfg_clk_out was not watched");
  endtask

  // resets at the minimum length in each cycle of a transfer between clk and cfg_clk
  task automatic run_reset_cross();
    logic [31:0] value;
    logic [1:0] resp;
    logic aborted;
    int unsigned first;
    power_up(15);
    configure();
    first = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 8; offset++) begin
        logic core;
        logic config_port;
        logic [7:0] addr;
        logic write;
        core = kind != 1;
        config_port = kind != 0;
        write = offset % 2 == 0;
        addr = write ? REG_CTRL : (offset % 4 == 1 ? REG_SB_COUNT : REG_STATUS);
        stream(first, 8, SET_SMALL, 8);
        first = first + 8;
        wait_cycles(40 + next_random() % 40);

        // an access that crosses into the core, and a reset 'offset' clk cycles into it
        fork
          begin
            cfg_access(write, addr, 32'h3, 4'hF, 0, value, resp, aborted);
          end
          begin
            @(posedge cfg_clk_out);
            wait_cycles(offset);
            reset_exact(core, config_port, kind == 0 ? 8 : 16);
          end
        join
        wait_reset_end();
        wait_cycles(16);

        // superblocks coded before the reset, whose lines were valid, must miss after a core reset
        if (core && first >= 16) begin
          for (int i = 0; i < 8; i++)
            queue_lookup(first - 16 + i);
          wait_lookups();
        end

        // the register file answers, and traffic goes on once ENABLE is set again
        reg_expect(REG_BODY_BASE_LO, 32'hFFFF_FFFF, BODY_BASE[31:0], "body base through the reset");
        reg_read(REG_CTRL, value);
        if (config_port && value != 0)
          bench_error($sformatf("CTRL reads %h after cfg_rst_n", value));
        if (!config_port && value[1])
          bench_error("CTRL.FLUSH reads 1");
        if (!value[0] || config_port)
          reg_write(REG_CTRL, 32'h1);
        wait_idle(20000);
      end
    end
    stream(first, 32, SET_RENDERED, 128);
    finish_traffic("after the crossing resets");
  endtask

  // power-up from a random state
  task automatic run_power_up();
    logic [31:0] value;
    rst_drive = 0;
    cfg_rst_drive = 0;
    wait_cycles(15);

    // accesses offered before the release, taken in the first ready cycle
    void'(queue_superblock(0, 12, SET_SMALL + 1));
    void'(queue_superblock(1, 13, SET_SMALL + 2));
    queue_lookup(12);
    queue_lookup(3);
    fork
      release_resets(1, 1);
      reg_read(REG_STATUS, value);
    join
    if (cfg_done_accept_edges > 8)
      bench_error($sformatf("first AXI4-Lite read after power-up taken after %0d cfg_clk_out edges",
                            cfg_done_accept_edges));
    wait_lookups();
    expect_first(2, "power-up");
    expect_first(5, "power-up");
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after power-up");
    reg_expect(REG_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after power-up");
    reg_expect(REG_SB_COUNT, 32'hFFFF_FFFF, 32'h0, "SB_COUNT after power-up");
    reg_expect(REG_STATUS, 32'h7, 32'h2, "STATUS after power-up");
    configure();
    wait_idle(20000);

    // the tile ports are first ready once ENABLE is set, and take the superblocks waiting there
    expect_first(0, "power-up");
    expect_first(1, "power-up");
    stream(16, 64, SET_MIXED, 64);
    finish_traffic("after power-up");
    check_counters();
  endtask

  // Each tile port sends four superblocks in a row to one slice of its own AXI port while W opens one
  // cycle in 64. The slice's coding then barely moves while the next superblocks wait at its ingress,
  // which is when a staging slot is freed and refilled ahead of the reads of the other slot.
  task automatic starve_slices(input int unsigned port, input int unsigned first);
    int unsigned slots [4];
    for (int id = 0; id < 4; id++) begin
      int unsigned slice;
      slice = slice_of_id(port, id);
      for (int j = 0; j < 4; j++)
        slots[j] = queue_superblock(port, first + 8 * (4 * id + j) + slice, SET_SMALL + (3 * j + id + port) % 8);
      l2_w_open_interval[port] = 64;
      while (version_t31[slots[2]] == NEVER)
        @(posedge clk);
      wait_cycles(48);
      l2_w_open_interval[port] = 0;
      while (version_body_done[slots[3]] == NEVER)
        @(posedge clk);
    end
  endtask

  // AW and W ready toggling every cycle in opposite phases, then AW, W and
  // both held low for 400 cycles in turn, with tile valid offered every other
  // cycle. The model checks every chunk as it is written, so a beat lost,
  // repeated or out of order fails the run.
  task automatic ready_patterns(input int unsigned first);
    int unsigned writes_before;
    int unsigned writes_held;
    set_l2_normal();
    tile_valid_alternate = 1;
    for (int port = 0; port < 2; port++) begin
      l2_aw_open_interval[port] = 2;
      l2_w_open_interval[port] = 2;
    end
    writes_before = l2_writes_total[0] + l2_writes_total[1];
    stream(first, 32, SET_MIXED, 64);
    wait_sent();
    wait_idle(40000);
    $display("ready toggling: %0d chunks written", l2_writes_total[0] + l2_writes_total[1] - writes_before);

    for (int port = 0; port < 2; port++) begin
      l2_aw_open_interval[port] = 0;
      l2_w_open_interval[port] = 0;
    end
    stream(first + 32, 48, SET_RENDERED, 128);
    for (int phase = 0; phase < 3; phase++) begin
      wait_cycles(120);
      writes_held = l2_writes_total[0] + l2_writes_total[1];
      for (int port = 0; port < 2; port++) begin
        l2_hold_awready[port] = (phase != 1);
        l2_hold_wready[port] = (phase != 0);
      end
      wait_cycles(400);
      if (l2_writes_total[0] + l2_writes_total[1] > writes_held + 8)
        bench_error($sformatf("%0d chunks written while the L2 held ready low",
                              l2_writes_total[0] + l2_writes_total[1] - writes_held));
      for (int port = 0; port < 2; port++) begin
        l2_hold_awready[port] = 0;
        l2_hold_wready[port] = 0;
      end
    end
    wait_sent();
    wait_idle(40000);
    tile_valid_alternate = 0;
    $display("ready held low: %0d chunks written", l2_writes_total[0] + l2_writes_total[1] - writes_before);
  endtask

  // random stalls on every AXI channel, an error response, framing errors
  task automatic run_axi_stall();
    real rate;
    int unsigned slot;
    logic [31:0] value;
    power_up(20);
    configure();
    for (int port = 0; port < 2; port++) begin
      l2_awready_percent[port] = 70;
      l2_wready_percent[port] = 75;
      l2_bvalid_percent[port] = 60;
      l2_response_delay[port] = 10;
      l2_response_jitter[port] = 30;
    end
    tile_scramble = 1;
    set_rate_window(192 * 32);
    stream(0, 128, SET_RENDERED, 128);
    stream(128, 64, SET_MIXED, 64);
    wait_sent();
    rate = tile_rate();
    wait_idle(40000);
    reg_expect(REG_ERROR, 32'hF, 32'h0, "ERROR before any fault");

    // one error response on axi1, then write-1-to-clear
    l2_errors_requested[1] = 1;
    stream(192, 8, SET_SMALL, 8);
    wait_idle(20000);
    if (error_responses_seen[1] != 1)
      bench_error($sformatf("%0d error responses given on axi1, expected 1", error_responses_seen[1]));
    reg_expect(REG_ERROR, 32'hF, 32'h8, "ERROR.AXI1_BRESP after an error response");
    reg_write(REG_ERROR, 32'h4);
    reg_expect(REG_ERROR, 32'hF, 32'h8, "ERROR after writing 1 to another bit");
    reg_write(REG_ERROR, 32'h8);
    reg_expect(REG_ERROR, 32'hF, 32'h0, "ERROR after write-1-to-clear");

    // framing errors on both tile ports: the superblocks are still coded
    slot = queue_superblock(0, 300, SET_SMALL + 4);
    version_bad_last[slot] = 1;
    wait_idle(20000);
    reg_expect(REG_ERROR, 32'hF, 32'h1, "ERROR.TILE0_FRAME after a last on beat 15");
    slot = queue_superblock(1, 301, SET_SMALL + 5);
    version_bad_last[slot] = 1;
    wait_idle(20000);
    reg_expect(REG_ERROR, 32'hF, 32'h3, "ERROR.TILE1_FRAME after a last on beat 15");
    reg_write_strobes(REG_ERROR, 32'hFFFF_FFFF, 4'b1110);
    reg_expect(REG_ERROR, 32'hF, 32'h3, "ERROR after a write-1 with byte 0 disabled");
    reg_write_strobes(REG_CTRL, 32'h0, 4'b1110);
    reg_expect(REG_CTRL, 32'h3, 32'h1, "CTRL after a write with byte 0 disabled");
    reg_write(REG_ERROR, 32'hF);
    reg_expect(REG_ERROR, 32'hF, 32'h0, "ERROR cleared");

    // unmapped registers
    reg_read(8'h0C, value);
    reg_read(8'h30, value);
    reg_write(8'h3C, 32'hFFFF_FFFF);

    // W nearly closed while superblocks queue for one slice at a time
    fork
      starve_slices(0, 1280);
      starve_slices(1, 1280);
    join
    ready_patterns(2048);
    finish_traffic("axi_stall");
    check_counters();

    // byte enables, once the traffic is over
    reg_write_strobes(REG_BODY_BASE_LO, 32'h12FF_FFFF, 4'b1000);
    reg_expect(REG_BODY_BASE_LO, 32'hFFFF_FFFF, {8'h12, BODY_BASE[23:0]}, "BODY_BASE_LO after a write of its top byte");
    reg_write_strobes(REG_BODY_BASE_LO, {8'hEE, BODY_BASE[23:0]}, 4'b0111);
    reg_expect(REG_BODY_BASE_LO, 32'hFFFF_FFFF, {8'h12, BODY_BASE[23:0]}, "BODY_BASE_LO after a write of its low bytes");
    reg_write(REG_BODY_BASE_LO, BODY_BASE[31:0]);
    reg_expect(REG_BODY_BASE_LO, 32'hFFFF_FFFF, BODY_BASE[31:0], "BODY_BASE_LO restored");
    write_meets_read();
    clear_meets_error(3000);
    finish_traffic("axi_stall, ERROR cleared as errors arrive");
    check_counters();
    $display("FIGURE stall_tile_bytes_per_cycle %.2f", rate);
  endtask

  // A read of CTRL offered 0 to 5 cfg_clk_out cycles after a write of CTRL, both outstanding. The
  // write takes effect on the edge that raises cfg_bvalid, and a read returns the value from
  // before the edge of its AR handshake.
  task automatic write_meets_read();
    logic [31:0] unused;
    logic [1:0] resp;
    logic aborted;
    int unsigned old_seen;
    int unsigned new_seen;
    old_seen = 0;
    new_seen = 0;
    for (int trial = 0; trial < 12; trial++) begin
      logic [31:0] written;
      logic [31:0] previous;
      logic expect_new;
      previous = {31'b0, enable_state};
      written = {31'b0, ~enable_state};
      write_effect_cycle = NEVER;
      ar_cycle = NEVER;
      cfg_side_addr = REG_CTRL;
      cfg_side_delay = trial % 6;
      cfg_side_count = cfg_side_count + 1;
      cfg_access(1, REG_CTRL, written, 4'hF, trial / 6, unused, resp, aborted);
      while (cfg_side_done_count != cfg_side_count)
        @(posedge clk);
      enable_state = written[0];
      if (!written[0])
        enable_clear_cycle = cycle;
      expect_new = write_effect_cycle != NEVER && ar_cycle != NEVER && write_effect_cycle < ar_cycle;
      if (expect_new)
        new_seen = new_seen + 1;
      else
        old_seen = old_seen + 1;
      if (aborted || resp != 0 || ar_cycle == NEVER)
        bench_error($sformatf("write and read of CTRL together: aborted %0d, response %0d, AR seen %0d", aborted,
                              resp, ar_cycle != NEVER));
      else if (cfg_side_done_data != (expect_new ? written : previous))
        bench_error($sformatf("read of CTRL with its AR at %0d, write effect at %0d: %h, expected %h", ar_cycle,
                              write_effect_cycle, cfg_side_done_data, expect_new ? written : previous));
    end
    $display("write and read of CTRL together: %0d reads before the write took effect, %0d after", old_seen,
             new_seen);
    if (old_seen == 0 || new_seen == 0)
      bench_error("the reads did not fall on both sides of the write");
    if (!enable_state)
      reg_write(REG_CTRL, 32'h1);
  endtask

  // Write-1-to-clear of ERROR.TILE0_FRAME at a sweep of points around a single framing error on
  // beat 20 of a superblock. The error is recorded on the second edge after its beat is taken and
  // the clear on the edge after the one that raises cfg_bvalid; an error recorded on the clear's
  // own edge stays set.
  task automatic clear_meets_error(input int unsigned first);
    logic [31:0] unused;
    logic [1:0] resp;
    logic aborted;
    logic [31:0] value;
    int unsigned kept;
    int unsigned cleared;
    int unsigned same_edge;
    kept = 0;
    cleared = 0;
    same_edge = 0;
    for (int trial = 0; trial < 32; trial++) begin
      int unsigned slot;
      int unsigned error_cycle;
      int unsigned start;
      logic expect_set;
      wait_idle(20000);
      wait_cycles(trial % 2);
      frame_error_cycle = NEVER;
      slot = queue_superblock(0, first + 8 * trial, SET_SMALL + trial % 8);
      version_bad_beat[slot] = 20;
      start = cycle;
      while (version_t0[slot] == NEVER && cycle < start + 2000)
        @(posedge clk);
      wait_cycles(4 + trial / 2);
      write_effect_cycle = NEVER;
      cfg_access(1, REG_ERROR, 32'h1, 4'hF, 0, unused, resp, aborted);
      wait_idle(20000);
      error_cycle = frame_error_cycle;
      reg_read(REG_ERROR, value);
      if (aborted || resp != 0 || write_effect_cycle == NEVER || error_cycle == NEVER) begin
        bench_error($sformatf("clear of ERROR: aborted %0d, response %0d, effect seen %0d, error beat seen %0d",
                              aborted, resp, write_effect_cycle != NEVER, error_cycle != NEVER));
        continue;
      end
      expect_set = error_cycle + 2 >= write_effect_cycle;
      if (error_cycle + 2 == write_effect_cycle)
        same_edge = same_edge + 1;
      if (expect_set)
        kept = kept + 1;
      else
        cleared = cleared + 1;
      if (value[0] != expect_set)
        bench_error($sformatf("framing error beat at %0d, clear taking effect at %0d: ERROR reads %h, expected bit 0 %0d",
                              error_cycle, write_effect_cycle, value, expect_set));
      if (value[0])
        reg_write(REG_ERROR, 32'h1);
    end
    $display("clear meets error: %0d cleared, %0d kept, %0d on the same edge", cleared, kept, same_edge);
    if (cleared == 0 || kept == 0 || same_edge == 0)
      bench_error("the clears did not fall before, after and on the edge of the error");
  endtask

  // eviction sequence of slice 0 with a slow L2, flush rules and ENABLE
  logic [575:0] evict_records [64];

  task automatic run_flush_evict();
    logic busy_seen;
    int unsigned slot;
    int unsigned inserts;
    int unsigned expected_count;
    int unsigned flush_first;
    int unsigned log_start;
    int unsigned answer_start;
    int unsigned answer;
    int unsigned index;
    logic [575:0] record;
    logic [575:0] expected [64];
    logic used [LINE_LOG];
    logic [3:0] kind;
    power_up(20);
    configure();

    // eviction sequence of slice 0 on an empty cache, with a slow L2 and lookups of its superblocks
    evict_records[0] = 0;
    $readmemh("tests/cases/evict/sequence.txt", evict_records);
    if (evict_records[0][575:572] != 1)
      bench_error("tests/cases/evict/sequence.txt not read");
    for (int port = 0; port < 2; port++) begin
      l2_response_delay[port] = 60;
      l2_response_jitter[port] = 80;
      l2_wready_percent[port] = 50;
    end
    flood_length = 0;
    for (int i = 0; i < 64; i++) begin
      record = evict_records[i];
      if (record[575:572] == 1 && flood_length < 16) begin
        logic known;
        known = 0;
        for (int j = 0; j < int'(flood_length); j++)
          known = known || flood_list[j] == int'(record[557:528]);
        if (!known) begin
          flood_list[flood_length] = int'(record[557:528]);
          flood_length = flood_length + 1;
        end
      end
    end
    flood_position = 0;
    flood_on = 1;
    log_start = line_log_count;
    expected_count = 0;
    inserts = 0;
    flush_first = NEVER;
    answer_start = NEVER;
    kind = 0;
    for (index = 0; index < 64; index++) begin
      record = evict_records[index];
      kind = record[575:572];
      if (kind == 0)
        break;
      if (kind == 1) begin
        void'(queue_superblock(0, int'(record[557:528]), SET_SMALL + int'(record[571:568])));
        if (case_headers[SET_SMALL + record[571:568]] != record[127:0])
          bench_error($sformatf("eviction record %0d: header differs from the small set's", index));
        inserts = inserts + 1;
      end else if (kind == 2) begin
        wait_idle(40000);
        flush_first = expected_count;
        flush(busy_seen);
      end else if (kind == 3) begin
        expected[expected_count] = record;
        expected_count = expected_count + 1;
      end else if (kind == 4) begin
        if (answer_start == NEVER) begin
          wait_idle(40000);
          flood_on = 0;
          wait_lookups();
          answer_start = lookups_answered;
        end
        queue_lookup(int'(record[557:528]));
      end
    end
    wait_lookups();
    if (kind != 0)
      bench_error("eviction sequence has no end record");
    if (flush_first == NEVER)
      flush_first = expected_count;

    // line writes of slice 0: in order up to the flush, then the flush's as a set
    if (line_log_count - log_start != expected_count)
      bench_error($sformatf("slice 0 wrote %0d header lines in the sequence, expected %0d",
                            line_log_count - log_start, expected_count));
    for (int j = 0; j < LINE_LOG; j++)
      used[j] = 0;
    for (int i = 0; i < int'(expected_count); i++) begin
      logic matched;
      logic [39:0] line_addr;
      record = expected[i];
      line_addr = HDR_BASE + record[567:528];
      matched = 0;
      for (int j = 0; j < int'(line_log_count - log_start) && !matched; j++) begin
        int unsigned position;
        position = log_start + j;
        if (used[j] || (i < int'(flush_first) && j != i) || (i >= int'(flush_first) && j < int'(flush_first)))
          continue;
        if (line_log_addr[position] == line_addr && line_log_mask[position] == record[571:568]) begin
          matched = 1;
          used[j] = 1;
          for (int k = 0; k < 4; k++) begin
            if (record[568 + k] && line_log_data[position][128 * k +: 128] != record[128 * k +: 128])
              bench_error($sformatf("line write %0d at %h: slot %0d differs from the sequence", j, line_addr, k));
          end
        end
      end
      if (!matched)
        bench_error($sformatf("expected line write %0d at %h with strobes %b not seen in its place",
                              i, line_addr, record[571:568]));
    end

    // the sequence's own lookups, once every line write has had its response
    answer = answer_start;
    for (int i = 0; i < 64; i++) begin
      record = evict_records[i];
      if (record[575:572] != 4)
        continue;
      if (answer >= lookups_answered) begin
        bench_error("eviction sequence lookups not all answered");
        break;
      end
      if (answer_hit[answer % LOOKUP_DEPTH] != record[568] || answer_pending[answer % LOOKUP_DEPTH]
          || (record[568] && answer_data[answer % LOOKUP_DEPTH] != record[127:0]))
        bench_error($sformatf("sequence lookup of superblock %0d: hit %0d pending %0d data %h, expected hit %0d data %h",
                              record[557:528], answer_hit[answer % LOOKUP_DEPTH], answer_pending[answer % LOOKUP_DEPTH],
                              answer_data[answer % LOOKUP_DEPTH], record[568], record[127:0]));
      answer = answer + 1;
    end
    $display("eviction sequence: %0d inserts, %0d line writes (%0d by the flush), %0d lookups",
             inserts, expected_count, expected_count - flush_first, answer - answer_start);
    set_l2_normal();
    wait_idle(20000);

    // partial lines stay in the slices until a flush, and FLUSH_BUSY covers their responses
    index = line_writes;
    void'(queue_superblock(0, 4096 + 1, SET_SMALL + 0));
    void'(queue_superblock(1, 4096 + 10, SET_SMALL + 1));
    void'(queue_superblock(0, 4096 + 19, SET_SMALL + 2));
    wait_idle(20000);
    if (line_writes != index)
      bench_error($sformatf("%0d header lines written before the flush, with no line full", line_writes - index));
    l2_hold_responses[0] = 1;
    l2_hold_responses[1] = 1;
    reg_write(REG_CTRL, 32'h3);
    reg_expect(REG_STATUS, 32'h1, 32'h1, "FLUSH_BUSY while the line responses are held");
    wait_cycles(100);
    reg_expect(REG_STATUS, 32'h1, 32'h1, "FLUSH_BUSY while the line responses are held");
    reg_write(REG_CTRL, 32'h3);
    wait_cycles(50);
    l2_hold_responses[0] = 0;
    l2_hold_responses[1] = 0;
    flush(busy_seen);
    if (line_writes - index != 3)
      bench_error($sformatf("%0d header lines written by the flush, expected 3 (a second flush during the first does nothing)",
                            line_writes - index));

    // A flush over eight dirty lines in every slice, started with new superblocks arriving. With a slow
    // L2 the walk spends most of its time on line writes, so new headers come in between its steps.
    for (int i = 0; i < 64; i++)
      void'(queue_superblock(i % 2, 32 * (40 + i / 8) + i % 8, SET_SMALL + (i / 8) % 8));
    wait_idle(20000);
    for (int port = 0; port < 2; port++) begin
      l2_response_delay[port] = 60;
      l2_response_jitter[port] = 80;
    end
    for (int i = 0; i < 64; i++)
      void'(queue_superblock(i % 2, 32 * (48 + i / 8) + i % 8, SET_RENDERED + i));
    flush(busy_seen);
    set_l2_normal();
    wait_idle(20000);

    // a clear ENABLE holds off new superblocks, and one that began is finished
    stream(4200, 6, SET_SMALL, 8);
    wait_cycles(70);
    reg_write(REG_CTRL, 32'h0);
    wait_cycles(100);
    slot = queue_superblock(0, 4300, SET_SMALL + 6);
    wait_cycles(300);
    if (version_t0[slot] != NEVER)
      bench_error("a superblock was taken with CTRL.ENABLE at 0");
    reg_write(REG_CTRL, 32'h1);
    enable_meets_start(4400);
    enable_holds_ports(4700);
    finish_traffic("flush and eviction");
    check_counters();
  endtask

  // ENABLE cleared by a write or by cfg_rst_n at the minimum length, first with both ports idle
  // after a superblock and nothing offered for 100 edges, then a superblock offered on each port
  // in turn. Then both kinds of clear at a sweep of points of a stream whose valid has gaps.
  task automatic enable_holds_ports(input int unsigned first);
    int unsigned slot [2];
    int unsigned clear_edge;
    int unsigned late_before;
    string clear_kind;
    late_before = enable_late_starts;
    for (int kind = 0; kind < 2; kind++) begin
      clear_kind = kind == 0 ? "a write" : "cfg_rst_n";
      void'(queue_superblock(0, first + 16 * kind, SET_SMALL + kind));
      wait_idle(20000);
      if (kind == 0) begin
        reg_write(REG_CTRL, 32'h0);
        clear_edge = enable_off_cycle - 1;
      end else begin
        reset_exact(0, 1, 16);
        clear_edge = enable_reset_cycle - 1;
      end
      while (cycle < clear_edge + 100)
        @(posedge clk);
      for (int port = 0; port < 2; port++) begin
        slot[port] = queue_superblock(port, first + 16 * kind + 1 + port, SET_SMALL + 2 + port);
        wait_cycles(200);
      end
      for (int port = 0; port < 2; port++) begin
        if (version_t0[slot[port]] != NEVER)
          bench_error($sformatf("tile%0d: superblock offered on an idle port taken %0d edges after ENABLE was cleared by %s",
                                port, version_t0[slot[port]] - clear_edge, clear_kind));
      end
      reg_write(REG_CTRL, 32'h1);
      wait_sent();
    end

    tile_valid_percent = 70;
    for (int trial = 0; trial < 16; trial++) begin
      int unsigned seen;
      stream(first + 64 + 8 * trial, 8, SET_SMALL, 8);
      seen = superblocks_taken;
      while (superblocks_taken == seen)
        @(posedge clk);
      wait_cycles(6 + 3 * trial);
      if (trial % 2 == 0)
        reg_write(REG_CTRL, 32'h0);
      else
        reset_exact(0, 1, 16);
      wait_cycles(80);
      reg_write(REG_CTRL, 32'h1);
    end
    wait_sent();
    tile_valid_percent = 100;
    $display("ENABLE cleared: latest first beat on edge E + %0d after the write, on clk edge %0d after cfg_rst_n fell",
             enable_latest_write_edge, enable_latest_reset_edge);
    if (enable_late_starts != late_before)
      bench_error($sformatf("%0d superblocks begun after ENABLE was cleared", enable_late_starts - late_before));
  endtask

  // ENABLE cleared at a sweep of points of a stream on both ports. A superblock can begin on the
  // two edges after the one that raises cfg_bvalid of the write, and never later.
  task automatic enable_meets_start(input int unsigned first);
    int unsigned starts_before;
    starts_before = enable_edge_starts;
    for (int trial = 0; trial < 24; trial++) begin
      int unsigned seen;
      stream(first + 8 * trial, 8, SET_SMALL, 8);
      seen = superblocks_taken;
      while (superblocks_taken == seen)
        @(posedge clk);
      wait_cycles(8 + trial);
      reg_write(REG_CTRL, 32'h0);
      wait_cycles(60);
      reg_write(REG_CTRL, 32'h1);
    end
    wait_sent();
    $display("ENABLE cleared in a stream: %0d superblocks began on the two edges after the write took effect",
             enable_edge_starts - starts_before);
    if (enable_edge_starts == starts_before)
      bench_error("no superblock began in the two edges after the write that cleared ENABLE");
  endtask

  // both ports sending to one slice: each superblock is taken whole, ports granted in turn
  // 48 superblocks back to back on tile0, all for slice 0. On one line index, a new tag for every
  // superblock makes each insert evict a dirty line, and a new tag every fourth fills each line
  // before it is replaced. Spread over 48 line indexes with one tag, they leave 48 dirty lines and
  // write none, and a second pass into those lines meets a flush. The interval between last beats
  // is averaged over the last 40 superblocks, after the ingress buffer has filled.
  task automatic line_write_rate(input int unsigned tag, input int unsigned headers_a_line,
                                 input logic spread, input int unsigned slot, input logic with_flush);
    int unsigned first_end;
    int unsigned writes_before;
    int unsigned span;
    string pattern;
    if (with_flush)
      pattern = "flush";
    else if (spread)
      pattern = "48 lines";
    else if (headers_a_line == 1)
      pattern = "every insert evicts";
    else
      pattern = "fourth headers";
    first_end = superblock_end_log.size();
    writes_before = line_writes;
    for (int k = 0; k < 48; k++) begin
      if (spread)
        void'(queue_superblock(0, (tag << 11) | (k << 5) | (slot << 3), SET_RENDERED + k));
      else
        void'(queue_superblock(0, ((tag + k / headers_a_line) << 11) | (21 << 5) | ((k % 4) << 3),
                               SET_RENDERED + k));
    end
    if (with_flush) begin
      wait_cycles(200);
      reg_write(REG_CTRL, 32'h3);
    end
    wait_sent();
    span = superblock_end_log[first_end + 47] - superblock_end_log[first_end + 7];
    wait_idle(20000);
    $display("%0d line writes in 48 superblocks (%s): %.2f cycles a superblock", line_writes - writes_before,
             pattern, real'(span) / 40.0);
    if (span != 40 * 128)
      bench_error($sformatf("superblocks with line writes taken %.2f cycles apart, not 128.00", real'(span) / 40.0));
  endtask

  task automatic run_line_rates();
    for (int port = 0; port < 2; port++)
      l2_response_delay[port] = 1;
    line_write_rate(1, 1, 0, 0, 0);
    line_write_rate(64, 4, 0, 0, 0);
    line_write_rate(100, 1, 1, 0, 0);
    line_write_rate(100, 1, 1, 1, 1);
    set_l2_normal();
  endtask

  task automatic run_same_slice();
    watchdog_cycles = 64000;
    power_up(20);
    configure();
    run_line_rates();
    tile_scramble = 1;
    alternation_check_on = 1;
    for (int i = 0; i < 24; i++) begin
      void'(queue_superblock(0, 8 * i + 2, SET_RENDERED + (i * 5) % 128));
      void'(queue_superblock(1, 8 * i + 2 + 1024, SET_MIXED + (i * 3) % 64));
    end
    for (int i = 0; i < 16; i++) begin
      void'(queue_superblock(0, 400 + i, SET_RENDERED + i));
      void'(queue_superblock(1, 917 + 8 * i, SET_MIXED + i));
    end
    finish_traffic("same_slice");
    check_counters();
    alternation_check_on = 0;
    same_number(3000);
    finish_traffic("same_slice, one number on both ports");
    check_counters();
  endtask

  // Both ports offer beat 0 of one superblock number in the same cycle, with different content.
  // The slice codes the two one after the other, the first being the port that did not start
  // the slice's previous superblock. The bench expects the versions in the order they are
  // queued, so each pair is queued in its expected order after a single superblock on one
  // port sets the turn.
  task automatic same_number(input int unsigned first);
    for (int round = 0; round < 4; round++) begin
      int unsigned slice;
      int unsigned number;
      int unsigned single_port;
      slice = (3 * round + 1) % 8;
      number = first + 64 * round + slice;
      single_port = round % 2;
      wait_idle(20000);
      void'(queue_superblock(single_port, number - 32, SET_SMALL + round));
      wait_idle(20000);
      void'(queue_superblock(1 - single_port, number, SET_RENDERED + 8 * round));
      void'(queue_superblock(single_port, number, SET_MIXED + 8 * round));
      wait_idle(20000);
      for (int i = 0; i < 4; i++)
        queue_lookup(number);
      wait_lookups();
      if (!answer_hit[(lookups_answered - 1) % LOOKUP_DEPTH]
          || answer_data[(lookups_answered - 1) % LOOKUP_DEPTH] != case_headers[SET_MIXED + 8 * round])
        bench_error($sformatf("superblock %0d sent on both ports: lookup answers %h, expected the tile%0d header %h",
                              number, answer_data[(lookups_answered - 1) % LOOKUP_DEPTH], single_port,
                              case_headers[SET_MIXED + 8 * round]));
    end
  endtask

  // W beats on axi0 in the first 64 cycles with wready high, once armed
  logic w_window_armed;
  int unsigned w_window_cycles;
  int unsigned w_window_beats;

  always @(posedge clk) begin
    if (w_window_armed && (w_window_cycles != 0 || axi0_wready) && w_window_cycles < 64) begin
      w_window_cycles <= w_window_cycles + 1;
      if (axi0_wvalid && axi0_wready)
        w_window_beats <= w_window_beats + 1;
    end
  end

  // Both ports stream count superblocks of consecutive numbers, port 1's numbers
  // alignment apart from port 0's modulo 8. The window skips the first quarter of
  // the beats, while the slices' buffers fill, and the last eighth. w_bytes is what
  // W carried on both ports in the window.
  task automatic aligned_streams(input int unsigned first, input int unsigned alignment, input int unsigned count,
                                 input int unsigned set_first, input int unsigned set_count,
                                 output real rate, output real w_bytes);
    longint unsigned beats;
    beats = 2 * count * 32;
    rate_start_beats = beats_total + beats / 4;
    rate_end_beats = beats_total + beats - beats / 8;
    rate_start_cycle = NEVER;
    rate_end_cycle = NEVER;
    for (int unsigned i = 0; i < count; i++) begin
      void'(queue_superblock(0, first + i, set_first + i % set_count));
      void'(queue_superblock(1, first + 512 + alignment + i, set_first + (i + 7) % set_count));
    end
    wait_sent();
    rate = tile_rate();
    w_bytes = real'(rate_end_writes - rate_start_writes) * 64.0 / real'(rate_end_cycle - rate_start_cycle);
    wait_idle(20000);
  endtask

  // output side rate: W after a long stall, bodies of 11 to 15 chunks, raw content
  task automatic run_w_rate();
    real rate;
    real w_bytes;
    real raw_tile;
    real raw_tile_worst;
    real raw_w_worst;
    int unsigned chunks [4] = '{11, 13, 14, 15};
    watchdog_cycles = 60000;
    power_up(20);
    configure();
    for (int port = 0; port < 2; port++)
      l2_response_delay[port] = 2;

    // two raw superblocks for each slice of axi0 wait behind wready low for 600 cycles
    w_window_armed = 0;
    w_window_cycles = 0;
    w_window_beats = 0;
    l2_hold_wready[0] = 1;
    for (int j = 0; j < 2; j++) begin
      for (int id = 0; id < 4; id++)
        void'(queue_superblock(id % 2, 8 * j + slice_of_id(0, id), SET_RAW + 4 * j + id));
    end
    wait_cycles(600);
    w_window_armed = 1;
    l2_hold_wready[0] = 0;
    while (w_window_cycles < 64)
      @(posedge clk);
    w_window_armed = 0;
    wait_idle(20000);
    $display("w_rate: %0d W beats on axi0 in the first 64 cycles after a 600-cycle wready stall", w_window_beats);
    if (w_window_beats != 64)
      bench_error($sformatf("W carried %0d beats in the first 64 cycles of wready high, expected 64", w_window_beats));

    // bodies of exactly 11, 13, 14 and 15 chunks
    for (int size = 0; size < 4; size++) begin
      aligned_streams(1024 * (size + 1), 1, 96, SET_SIZED + size, 1, rate, w_bytes);
      $display("w_rate: bodies of %0d chunks: %.2f bytes a cycle at the tile ports, %.2f on W", chunks[size], rate,
               w_bytes);
      $display("FIGURE body%0d_tile_bytes_per_cycle %.2f", chunks[size], rate);
      if (rate < 62.7)
        bench_error($sformatf("bodies of %0d chunks: tile ports carried %.2f bytes a cycle, below the specification's 62.7",
                              chunks[size], rate));
    end

    // Random pixels at each alignment of the two ports' numbers modulo 8, where
    // alignments 4 apart take the same numbers again as new versions. A run this
    // short cannot fill the slices' buffers at raw content's 1 byte a cycle of
    // excess, so the tile rate is also taken as the W rate allows it in steady
    // state, 1,024 bytes in for every 1,040 out.
    raw_tile_worst = 1000.0;
    raw_w_worst = 1000.0;
    for (int unsigned alignment = 0; alignment < 8; alignment++) begin
      aligned_streams(8192 + 1024 * (alignment % 4), alignment, 48, SET_RAW, 32, rate, w_bytes);
      raw_tile = (w_bytes * 1024.0 / 1040.0 < rate) ? w_bytes * 1024.0 / 1040.0 : rate;
      $display("w_rate: raw content, port alignment %0d: %.2f bytes a cycle at the tile ports, %.2f on W, steady %.2f",
               alignment, rate, w_bytes, raw_tile);
      if (raw_tile < raw_tile_worst)
        raw_tile_worst = raw_tile;
      if (w_bytes < raw_w_worst)
        raw_w_worst = w_bytes;
    end
    finish_traffic("w_rate");
    check_counters();
    $display("FIGURE w_beats_after_stall %0d", w_window_beats);
    $display("FIGURE raw_w_bytes_per_cycle %.2f", raw_w_worst);
    $display("FIGURE raw_tile_bytes_per_cycle %.2f", raw_tile_worst);
  endtask

  // lookups of a superblock whose body is held back at the L2
  task automatic run_pending();
    int unsigned slot;
    int unsigned number;
    int unsigned pendings_before;
    int unsigned hits_before;
    power_up(20);
    configure();
    number = 8 * 20 + 6;
    for (int round = 0; round < 3; round++) begin
      pendings_before = lookup_pendings;
      hits_before = lookup_hits;
      flood_list[0] = number;
      flood_list[1] = number + 8;
      flood_length = round == 0 ? 1 : 2;
      flood_position = 0;
      flood_on = 1;
      l2_hold_wready[1] = 1;
      slot = queue_superblock(1, number, SET_SMALL + (round * 3 + 1) % 8);
      if (round == 2)
        void'(queue_superblock(0, number + 8, SET_SMALL + 5));
      wait_sent();
      wait_cycles(300);
      if (version_body_done[slot] != NEVER)
        bench_error("body answered while wready was held low");
      l2_hold_responses[1] = 1;
      l2_hold_wready[1] = 0;
      wait_cycles(300);
      if (version_body_done[slot] != NEVER)
        bench_error("body answered while its responses were held");
      l2_hold_responses[1] = 0;
      wait_idle(20000);
      wait_cycles(PENDING_SLACK + 16);
      flood_on = 0;
      wait_lookups();
      if (lookup_pendings - pendings_before < 100)
        bench_error($sformatf("round %0d: %0d pending answers while the body was held", round,
                              lookup_pendings - pendings_before));
      if (lookup_hits == hits_before)
        bench_error($sformatf("round %0d: no hit after the body's responses", round));
      $display("round %0d: %0d pending, %0d hits", round, lookup_pendings - pendings_before,
               lookup_hits - hits_before);
    end

    // Four superblocks coded in every slice with every response held, and all 32 looked up until
    // the responses are let go. Each of these numbers is alone in its line, so no line write answers
    // in between. The single superblock per slice ahead of each round moves the place where the four
    // start in the slice's rotation of tracking entries by one.
    for (int round = 0; round < 4; round++) begin
      int unsigned line;
      int unsigned held [32];
      line = 16 + 5 * round;
      for (int s = 0; s < 8; s++)
        void'(queue_superblock(s % 2, 32 * line + s, SET_SMALL + s));
      wait_idle(20000);
      pendings_before = lookup_pendings;
      l2_hold_responses[0] = 1;
      l2_hold_responses[1] = 1;
      for (int i = 0; i < 32; i++) begin
        held[i] = queue_superblock(i % 2, 32 * (line + 1 + i / 8) + i % 8, SET_SMALL + (i + round) % 8);
        flood_list[i] = slot_number(held[i]);
      end
      flood_length = 32;
      flood_position = 0;
      flood_on = 1;
      wait_sent();
      for (int i = 0; i < 32; i++) begin
        while (version_written[held[i]] != 16'((32'd1 << case_chunks(version_case[held[i]])) - 1))
          @(posedge clk);
      end
      wait_cycles(300);
      for (int i = 0; i < 32; i++) begin
        if (version_body_done[held[i]] != NEVER)
          bench_error($sformatf("superblock %0d answered while every response was held", slot_number(held[i])));
      end
      l2_hold_responses[0] = 0;
      l2_hold_responses[1] = 0;
      wait_idle(20000);
      wait_cycles(PENDING_SLACK + 16);
      flood_on = 0;
      wait_lookups();
      $display("held round %0d: %0d pending", round, lookup_pendings - pendings_before);
      if (lookup_pendings - pendings_before < 200)
        bench_error($sformatf("held round %0d: only %0d pending answers", round, lookup_pendings - pendings_before));
    end
    finish_traffic("pending");
    check_counters();
  endtask

  // The two clock phases are whole picoseconds that add up to the period exactly.
  task automatic run_clock();
    real low_phase;
    real high_phase;
    low_phase = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    high_phase = period_ns - low_phase;
    forever begin
      #(low_phase);
      clk = 1;
      #(high_phase);
      clk = 0;
    end
  endtask

  initial begin
    clk = 0;
    rst_drive = 0;
    cfg_rst_drive = 0;
    cycle = 0;
    error_total = 0;
    watchdog_cycles = 40000;
    record_count = 0;
    record_of.delete();
    for (int key = 0; key < 512; key++)
      insert_next[key] = 0;
    for (int port = 0; port < 2; port++) begin
      for (int id = 0; id < 4; id++) begin
        wait_head[port][id] = 0;
        wait_tail[port][id] = 0;
      end
      send_head[port] = 0;
      send_tail[port] = 0;
      tile_busy[port] = 0;
      tile_slot[port] = 0;
      tile_beat[port] = 0;
      tile_abort[port] = 0;
      tile_valid_q[port] = 0;
      tile_addr_q[port] = 0;
      tile_data_q[port] = 0;
      tile_last_q[port] = 0;
      beats_taken[port] = 0;
      tile_taken_since_reset[port] = 0;
      error_responses_seen[port] = 0;
      responses_seen[port] = 0;
      l2_awready_percent[port] = 100;
      l2_wready_percent[port] = 100;
      l2_bvalid_percent[port] = 100;
      l2_response_delay[port] = 4;
      l2_response_jitter[port] = 0;
      l2_hold_responses[port] = 0;
      l2_hold_awready[port] = 0;
      l2_hold_wready[port] = 0;
      l2_aw_open_interval[port] = 0;
      l2_w_open_interval[port] = 0;
      l2_errors_requested[port] = 0;
    end
    l2_held_in_reset = 1;
    l2_outputs_defined = 0;
    memory_data.delete();
    memory_written.delete();
    strobed_bytes = 0;
    body_writes = 0;
    line_writes = 0;
    line_log_count = 0;
    epoch = 0;
    core_reset_active = 1;
    core_reset_released = 0;
    reset_assert_cycle = 0;
    reset_release_cycle = 0;
    reset_end_cycle = 0;
    core_resets_seen = 0;
    ready_check_pending = 0;
    lookup_phase_known = 0;
    lookup_phase = 0;
    cfg_reset_active = 1;
    enable_state = 0;
    enable_write_in_flight = 0;
    enable_clear_cycle = 0;
    base_superblocks = 0;
    base_chunks = 0;
    base_lookups = 0;
    base_hits = 0;
    alternation_check_on = 0;
    last_grant_port = 0;
    first_beat_waiting[0] = NEVER;
    first_beat_waiting[1] = NEVER;
    l2_draining = 0;
    both_low_cycles = 0;
    cycles_since_both_low = 0;
    cfg_clock_previous = 2;
    cfg_clock_checks = 0;
    cfg_clock_check_on = 1;
    tile_valid_percent = 100;
    tile_valid_alternate = 0;
    tile_scramble = 0;
    beats_total = 0;
    superblocks_taken = 0;
    superblocks_completed = 0;
    rate_start_beats = 0;
    rate_end_beats = 0;
    rate_start_cycle = NEVER;
    rate_end_cycle = NEVER;
    rate_start_writes = 0;
    rate_end_writes = 0;
    lookup_queue_head = 0;
    lookup_queue_tail = 0;
    flood_length = 0;
    flood_position = 0;
    flood_on = 0;
    expect_head = 0;
    expect_tail = 0;
    lookup_unchecked_until = RESET_SYNC + LOOKUP_LATENCY + 4;
    lookups_accepted = 0;
    lookups_answered = 0;
    lookup_hits = 0;
    lookup_pendings = 0;
    lookup_misses = 0;
    lookup_worst_latency = 0;
    poll_number = 0;
    poll_hit_cycle = NEVER;
    poll_on = 0;
    lookup_from_queue = 0;
    hdr_valid_q = 0;
    hdr_addr_q = 0;
    cfg_request_count = 0;
    cfg_request_write = 0;
    cfg_request_addr = 0;
    cfg_request_data = 0;
    cfg_request_strb = 0;
    cfg_request_order = 0;
    cfg_side_count = 0;
    cfg_side_addr = 0;
    cfg_side_delay = 0;
    cfg_reset_assert_cycle = 0;
    ready_origin = 0;
    ready_enable_kept = 0;
    for (int port = 0; port < 3; port++) begin
      ready_edge_armed[port] = 0;
      ready_edges_checked[port] = 0;
    end
    for (int port = 0; port < FIRST_PORTS; port++) begin
      first_armed[port] = 0;
      first_seen[port] = 0;
      first_taken[port] = 0;
      first_cycle[port] = 0;
    end
    ar_cycle = NEVER;
    ar_addr = 0;
    cfg_edge_seen = 0;
    cfg_edges_since_power_up = 0;
    cfg_low_previous = 0;
    cfg_ar_previous = 0;
    cfg_araddr_previous = 0;
    for (int port = 0; port < 3; port++) begin
      cfg_ready_previous[port] = 0;
      cfg_valid_previous[port] = 0;
    end
    counter_reads_checked = 0;
    counter_reads_between = 0;
    counter_reads_later = 0;
    cfg_bvalid_previous = 0;
    write_effect_cycle = NEVER;
    enable_off_cycle = NEVER;
    enable_edge_starts = 0;
    enable_reset_cycle = NEVER;
    enable_latest_write_edge = 0;
    enable_latest_reset_edge = 0;
    enable_late_starts = 0;
    frame_error_cycle = NEVER;
    for (int s = 0; s < 8; s++) begin
      lookup_slice_count[s] = 0;
      lookup_slice_worst[s] = 0;
    end

    // run settings
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed * 32'h2545_F491 + 32'h1234_5677;
    $display("run %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);

    // case sets
    load_set("rendered", SET_RENDERED, SET_SMALL - SET_RENDERED);
    load_set("small", SET_SMALL, SET_RAW - SET_SMALL);
    load_set("raw", SET_RAW, SET_MIXED - SET_RAW);
    load_set("mixed", SET_MIXED, SET_SIZED - SET_MIXED);
    load_set("sized", SET_SIZED, MAX_CASES - SET_SIZED);

    fork
      run_clock();
    join_none

    case (test_name)
      "workload": run_workload();
      "lookup": run_lookup();
      "flood": run_flood();
      "rst_burst": run_rst_burst();
      "reset_alone": run_reset_alone();
      "reset_cross": run_reset_cross();
      "power_up": run_power_up();
      "axi_stall": run_axi_stall();
      "flush_evict": run_flush_evict();
      "same_slice": run_same_slice();
      "w_rate": run_w_rate();
      "pending": run_pending();
      default: bench_error($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
