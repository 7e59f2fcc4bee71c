// AXI write engine: power-up, data and order, W rate, B routing, drain and immediate reset
`timescale 1ns/1ps
module tb_axi_wr;

  reg clk = 0;
  always #0.5 clk = ~clk;

  reg rst_n = 0;
  reg quiesce = 0;

  wire [3:0]   link_valid;
  wire [3:0]   link_strb;
  wire [135:0] link_addr;
  wire [511:0] link_data;
  wire [3:0]   link_credit;
  wire [3:0]   link_resp;

  wire        awvalid;
  reg         awready = 0;
  wire [1:0]  awid;
  wire [39:0] awaddr;
  wire [7:0]  awlen;
  wire [2:0]  awsize;
  wire [1:0]  awburst;
  wire        wvalid;
  reg         wready = 0;
  wire [255:0] wdata;
  wire [31:0] wstrb;
  wire        wlast;
  reg         bvalid = 0;
  wire        bready;
  reg  [1:0]  bid = 0;
  reg  [1:0]  bresp = 0;
  wire        bus_idle, idle, bresp_error, chunk_written;

  fbc_axi_wr u_dut (
    .clk (clk), .rst_n (rst_n), .quiesce (quiesce), .scan_en (1'b0),
    .link_out_valid (link_valid), .link_out_strb (link_strb), .link_out_addr (link_addr),
    .link_out_data (link_data), .link_out_credit (link_credit), .link_out_resp (link_resp),
    .axi_awvalid (awvalid), .axi_awready (awready), .axi_awid (awid), .axi_awaddr (awaddr),
    .axi_awlen (awlen), .axi_awsize (awsize), .axi_awburst (awburst),
    .axi_wvalid (wvalid), .axi_wready (wready), .axi_wdata (wdata), .axi_wstrb (wstrb), .axi_wlast (wlast),
    .axi_bvalid (bvalid), .axi_bready (bready), .axi_bid (bid), .axi_bresp (bresp),
    .bus_idle (bus_idle), .idle (idle), .bresp_error (bresp_error), .chunk_written (chunk_written));

  integer errors = 0;
  integer cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task fail(input [8*80-1:0] text);
    begin
      errors = errors + 1;
      $display("ERROR cycle %0d: %0s", cycle, text);
    end
  endtask

  // Chunks, per link: address, strobes of the four beats, data
  localparam MAX = 256;
  reg [33:0]  chunk_addr [0:3][0:MAX-1];
  reg [3:0]   chunk_strb [0:3][0:MAX-1];
  reg [511:0] chunk_data [0:3][0:MAX-1];
  integer queued [0:3];
  integer sent_beats [0:3];
  integer checked [0:3];
  integer responses [0:3];
  integer b_given [0:3];

  task queue_chunk(input integer link, input integer strobe_mode);
    integer c;
    begin
      c = queued[link];
      chunk_addr[link][c] = {$urandom, $urandom};
      chunk_strb[link][c] = (strobe_mode == 0) ? 4'hf : $urandom;
      chunk_data[link][c] = {16{$urandom}};
      chunk_data[link][c][7:0] = c;
      chunk_data[link][c][9:8] = link;
      queued[link] = c + 1;
    end
  endtask

  // Slice output links
  // A slice starts with 4 credits, sees each credit pulse through its input
  // register and sends a beat from its output register. The engine's first
  // two pulses after reset raise it to the 6 slots of its chunk buffer.
  reg  [3:0]   out_valid_q = 0;
  reg  [3:0]   out_strb_q = 0;
  reg  [33:0]  out_addr_q [0:3];
  reg  [127:0] out_data_q [0:3];
  reg  [3:0]   credit_in_q = 0;
  integer credits [0:3];
  integer send_percent = 100;
  reg  slices_in_reset = 1;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_link_wires
      assign link_addr[34*g +: 34]   = out_addr_q[g];
      assign link_data[128*g +: 128] = out_data_q[g];
    end
  endgenerate
  assign link_valid = out_valid_q;
  assign link_strb = out_strb_q;

  integer k;
  integer beat;
  always @(posedge clk) begin
    for (k = 0; k < 4; k = k + 1) begin
      if (slices_in_reset) begin
        credits[k] = 4;
        out_valid_q[k] <= 1'b0;
        credit_in_q[k] <= 1'b0;
      end else begin
        credit_in_q[k] <= link_credit[k];
        if (credit_in_q[k])
          credits[k] = credits[k] + 1;
        if (credits[k] > 6)
          fail("more output credits returned than beats sent");
        if (credits[k] > 0 && sent_beats[k] < 4 * queued[k] && ($urandom % 100) < send_percent) begin
          beat = sent_beats[k] % 4;
          out_valid_q[k] <= 1'b1;
          out_strb_q[k] <= chunk_strb[k][sent_beats[k] / 4][beat];
          out_addr_q[k] <= chunk_addr[k][sent_beats[k] / 4];
          out_data_q[k] <= chunk_data[k][sent_beats[k] / 4][128*beat +: 128];
          sent_beats[k] = sent_beats[k] + 1;
          credits[k] = credits[k] - 1;
        end else begin
          out_valid_q[k] <= 1'b0;
        end
      end
      if (link_resp[k]) begin
        responses[k] = responses[k] + 1;
        if (responses[k] > b_given[k])
          fail("write response routed to a link that had none");
      end
    end
  end

  // L2 write slave
  // Writes pair in order of address and data (AXI4). A write's response is
  // due b_delay cycles after both halves have arrived, in order within an ID.
  integer aw_percent = 100;
  integer w_percent = 100;
  integer b_delay = 2;
  integer b_error_percent = 0;
  reg     l2_in_reset = 1;

  integer aw_count, w_count, w_beat, paired;
  reg [1:0]   aw_id_log [0:4095];
  reg [39:0]  aw_addr_log [0:4095];
  reg [255:0] w_beat0 [0:4095];
  reg [31:0]  w_strb0 [0:4095];
  reg [255:0] w_beat1 [0:4095];
  reg [31:0]  w_strb1 [0:4095];
  reg         w_quiet0 [0:4095];
  reg         w_quiet1 [0:4095];
  // b_done: 0 waiting, 2 on the bus, 1 taken
  integer b_due [0:4095];
  integer b_done [0:4095];
  integer errors_given;
  integer error_pulses;
  integer chunk_pulses;
  integer w_beats_total;
  reg     beat_new;
  reg     load_quiesce;
  reg     prev_wvalid = 0;
  reg     prev_wready = 0;
  reg     prev_awvalid = 0;
  reg     prev_awready = 0;
  // The engine also reads quiesce through a register of its own, so a port
  // register may still load without regard to it on the first edge after it rises.
  reg     quiesce_late = 0;
  reg     quiesce_seen = 0;
  integer aw_entered;
  integer w_entered;
  integer begun_before_quiesce;
  integer late_writes;
  integer w_idle_ready;
  integer quiet_beats;

  task pair_writes;
    integer link;
    integer c;
    reg [511:0] expect_data;
    reg [3:0] expect_strb;
    begin
      while (paired < aw_count && paired < w_count) begin
        link = aw_id_log[paired];
        c = checked[link];
        expect_data = chunk_data[link][c];
        expect_strb = chunk_strb[link][c];
        if (aw_addr_log[paired] != {chunk_addr[link][c], 6'd0})
          fail("chunk address wrong or out of order");
        if (!w_quiet0[paired]) begin
          if (w_beat0[paired] != expect_data[255:0])
            fail("beat 0 data wrong");
          if (w_strb0[paired] != {{16{expect_strb[1]}}, {16{expect_strb[0]}}})
            fail("beat 0 strobes wrong");
        end else begin
          quiet_beats = quiet_beats + 1;
          if (w_strb0[paired] != 32'd0)
            fail("beat 0 sent while quiescing has strobes");
        end
        if (!w_quiet1[paired]) begin
          if (w_beat1[paired] != expect_data[511:256])
            fail("beat 1 data wrong");
          if (w_strb1[paired] != {{16{expect_strb[3]}}, {16{expect_strb[2]}}})
            fail("beat 1 strobes wrong");
        end else begin
          quiet_beats = quiet_beats + 1;
          if (w_strb1[paired] != 32'd0)
            fail("beat 1 sent while quiescing has strobes");
        end
        checked[link] = c + 1;
        b_due[paired] = cycle + b_delay;
        b_done[paired] = 0;
        paired = paired + 1;
      end
    end
  endtask

  integer n;
  integer pick;
  integer older;
  always @(posedge clk) begin
    if (l2_in_reset) begin
      aw_count = 0; w_count = 0; w_beat = 0; paired = 0; aw_entered = 0; w_entered = 0; begun_before_quiesce = 0;
      awready <= 1'b0; wready <= 1'b0; bvalid <= 1'b0;
      prev_wvalid = 0; prev_wready = 0; prev_awvalid = 0; prev_awready = 0;
    end else begin
      // A free port shows zero strobes, wlast and awid, so they are known in every cycle.
      if (!wvalid && (wstrb !== 32'd0 || wlast !== 1'b0))
        fail("strobes or wlast not zero while wvalid is low");
      if (!awvalid && awid !== 2'd0)
        fail("awid not zero while awvalid is low");
      // Address
      if (awvalid && awready) begin
        if (awlen != 8'd1 || awsize != 3'd5 || awburst != 2'd1)
          fail("burst is not two INCR beats of 32 bytes");
        aw_id_log[aw_count] = awid;
        aw_addr_log[aw_count] = awaddr;
        aw_count = aw_count + 1;
      end
      // A write begins when its address or its first beat enters the port's
      // output slice. While quiescing only the other half of a write already
      // begun may enter.
      if (u_dut.aw_take) begin
        if (u_dut.quiesce_q && w_entered <= aw_entered)
          late_writes = late_writes + 1;
        aw_entered = aw_entered + 1;
      end
      if (u_dut.w_take && !u_dut.stage_last_q) begin
        if (u_dut.quiesce_q && aw_entered <= w_entered)
          late_writes = late_writes + 1;
        w_entered = w_entered + 1;
      end
      if (!u_dut.quiesce_q)
        begun_before_quiesce = (aw_entered > w_entered) ? aw_entered : w_entered;
      beat_new = wvalid && !(prev_wvalid && !prev_wready);
      // Data
      if (beat_new)
        load_quiesce = quiesce_seen;
      if (wready && !wvalid)
        w_idle_ready = w_idle_ready + 1;
      if (wvalid && wready) begin
        w_beats_total = w_beats_total + 1;
        if (wlast != (w_beat == 1))
          fail("wlast not on the second beat");
        if (w_beat == 0) begin
          w_beat0[w_count] = wdata; w_strb0[w_count] = wstrb; w_quiet0[w_count] = load_quiesce;
          w_beat = 1;
        end else begin
          w_beat1[w_count] = wdata; w_strb1[w_count] = wstrb; w_quiet1[w_count] = load_quiesce;
          w_beat = 0;
          w_count = w_count + 1;
        end
      end
      pair_writes;
      // Response
      if (bvalid && bready) begin
        b_done[pick] = 1;
        b_given[bid] = b_given[bid] + 1;
        if (bresp != 0)
          errors_given = errors_given + 1;
      end
      if (!bvalid || bready) begin
        pick = -1;
        for (n = 0; n < paired; n = n + 1) begin
          if (pick < 0 && !b_done[n] && b_due[n] <= cycle && ($urandom % 4) != 0) begin
            pick = n;
            for (older = 0; older < n; older = older + 1)
              if (!b_done[older] && aw_id_log[older] == aw_id_log[n])
                pick = -1;
          end
        end
        if (pick >= 0) begin
          bvalid <= 1'b1;
          bid <= aw_id_log[pick];
          bresp <= (($urandom % 100) < b_error_percent) ? 2'd2 : 2'd0;
          b_done[pick] = 2;
        end else begin
          bvalid <= 1'b0;
        end
      end
      prev_awvalid = awvalid; prev_awready = awready;
      prev_wvalid = wvalid; prev_wready = wready;
      awready <= ($urandom % 100) < aw_percent;
      wready <= ($urandom % 100) < w_percent;
    end
    if (bresp_error)
      error_pulses = error_pulses + 1;
    if (chunk_written)
      chunk_pulses = chunk_pulses + 1;
    quiesce_late <= quiesce;
    quiesce_seen <= quiesce_late;
  end

  task clear_counts;
    integer a;
    begin
      for (a = 0; a < 4; a = a + 1) begin
        queued[a] = 0; sent_beats[a] = 0; checked[a] = 0; responses[a] = 0; b_given[a] = 0;
      end
      errors_given = 0; error_pulses = 0; chunk_pulses = 0; w_beats_total = 0; late_writes = 0; quiet_beats = 0; w_idle_ready = 0;
    end
  endtask

  task start(input integer cycles);
    begin
      #0.1 rst_n = 0; slices_in_reset = 1; l2_in_reset = 1;
      repeat (cycles) @(posedge clk);
      #0.1 rst_n = 1;
      // The engine takes its reset through a register of its own, one edge late.
      @(posedge clk);
      #0.1 slices_in_reset = 0; l2_in_reset = 0;
    end
  endtask

  task wait_done(input integer limit);
    integer t;
    integer a;
    integer pending;
    begin
      t = 0;
      pending = 1;
      while (pending && t < limit) begin
        @(posedge clk);
        t = t + 1;
        pending = !idle;
        for (a = 0; a < 4; a = a + 1)
          if (checked[a] < queued[a] || responses[a] < queued[a])
            pending = 1;
      end
      if (t >= limit)
        fail("writes did not complete");
    end
  endtask

  integer i;
  integer first_beat_cycle;
  integer run_start;
  integer quiet_cycle;
  integer drained_cycle;
  integer idle_ready_start;

  initial begin
    for (i = 0; i < 4; i = i + 1) begin
      out_addr_q[i] = 0; out_data_q[i] = 0;
    end
    clear_counts;

    // Power-up: 16 cycles of reset from an unknown state, then a beat in the first cycle
    start(16);
    if (^{awvalid, awid, wvalid, wstrb, wlast, bready, link_credit, link_resp, bresp_error, chunk_written, bus_idle, idle} === 1'bx)
      fail("control output unknown after power-up reset");
    if (awvalid || awid != 2'd0 || wvalid || wstrb != 32'd0 || wlast || bready || link_credit != 4'd0 || link_resp != 4'd0
        || !bus_idle || !idle)
      fail("control outputs not at their reset values");
    for (i = 0; i < 4; i = i + 1)
      queue_chunk(i, 1);
    wait_done(500);
    $display("power-up: %0d chunks written from the first cycle after reset", checked[0] + checked[1] + checked[2] + checked[3]);

    // Four full buffers with the L2 always ready
    clear_counts;
    start(4);
    for (i = 0; i < 4; i = i + 1)
      queue_chunk(i, 0);
    while (!(wvalid && wready)) @(posedge clk);
    first_beat_cycle = cycle;
    while (w_beats_total < 8 && cycle < first_beat_cycle + 40) @(posedge clk);
    $display("four full buffers, L2 ready: 8 W beats in %0d cycles", cycle - first_beat_cycle + 1);
    if (cycle - first_beat_cycle != 7)
      fail("W did not carry a beat every cycle with the L2 always ready");
    wait_done(500);

    // All four buffers full behind a stalled L2, then W runs one beat a cycle
    clear_counts;
    start(4);
    aw_percent = 0; w_percent = 0;
    for (i = 0; i < 4; i = i + 1)
      queue_chunk(i, 0);
    repeat (20) @(posedge clk);
    aw_percent = 100; w_percent = 100;
    while (!(wvalid && wready)) @(posedge clk);
    first_beat_cycle = cycle;
    while (w_beats_total < 8 && cycle < first_beat_cycle + 40) @(posedge clk);
    $display("four full buffers after a stall: 8 W beats in %0d cycles", cycle - first_beat_cycle + 1);
    if (cycle - first_beat_cycle != 7)
      fail("W did not carry a beat every cycle from four full buffers");
    wait_done(500);

    // Sustained traffic from four busy links, L2 always ready
    clear_counts;
    start(4);
    for (i = 0; i < 4 * 40; i = i + 1)
      queue_chunk(i % 4, 1);
    repeat (30) @(posedge clk);
    run_start = w_beats_total;
    repeat (200) @(posedge clk);
    $display("sustained from four links: %0d W beats in 200 cycles", w_beats_total - run_start);
    wait_done(2000);
    if (chunk_pulses != 160)
      fail("chunk count pulses wrong");

    // Random stalls on every channel, responses out of order across IDs
    clear_counts;
    aw_percent = 60; w_percent = 70; b_delay = 12; send_percent = 70; b_error_percent = 10;
    start(4);
    for (i = 0; i < 4 * 50; i = i + 1)
      queue_chunk($urandom % 4, 1);
    wait_done(20000);
    $display("stalls: %0d error responses, %0d error pulses", errors_given, error_pulses);
    if (error_pulses != errors_given)
      fail("bresp error pulses do not match error responses");
    for (i = 0; i < 4; i = i + 1)
      if (responses[i] != queued[i])
        fail("responses lost or misrouted");
    aw_percent = 100; w_percent = 100; b_delay = 2; send_percent = 100; b_error_percent = 0;

    // Random wready stalls with W the bottleneck: every cycle with wready high must carry a beat
    clear_counts;
    w_percent = 50;
    start(4);
    for (i = 0; i < 4 * 60; i = i + 1)
      queue_chunk(i % 4, 1);
    repeat (60) @(posedge clk);
    run_start = w_beats_total;
    idle_ready_start = w_idle_ready;
    repeat (400) @(posedge clk);
    $display("wready at 50%%: %0d W beats in 400 cycles, %0d cycles with wready high and no beat",
             w_beats_total - run_start, w_idle_ready - idle_ready_start);
    if (w_idle_ready != idle_ready_start)
      fail("W left a cycle with wready high empty while chunks waited");
    wait_done(4000);
    w_percent = 100;

    // Drain: quiesce in mid-traffic with the L2 holding responses 200 cycles.
    // Runs 3 and 4 stall the L2 (both channels in 3, AW alone in 4) until
    // after quiesce, so that chunks wait behind the stalled address, and
    // exactly those that had begun in the output slices are written.
    for (i = 0; i < 5; i = i + 1) begin
      clear_counts;
      b_delay = 200;
      w_percent = (i == 2) ? 30 : (i == 3) ? 0 : 100;
      aw_percent = (i == 1) ? 20 : (i >= 3) ? 0 : 100;
      start(4);
      for (n = 0; n < 4 * 30; n = n + 1)
        queue_chunk(n % 4, 0);
      repeat (30 + 7 * i) @(posedge clk);
      #0.1 quiesce = 1;
      slices_in_reset = 1;
      quiet_cycle = cycle;
      if (i >= 3) begin
        repeat (5) @(posedge clk);
        w_percent = 100;
        aw_percent = 100;
      end
      while (!bus_idle && cycle < quiet_cycle + 2000) @(posedge clk);
      drained_cycle = cycle;
      if (!bus_idle)
        fail("engine never idle while quiescing");
      $display("drain %0d: idle %0d cycles after quiesce, %0d writes, %0d responses, %0d zero-strobe beats, %0d writes begun late",
               i, drained_cycle - quiet_cycle, aw_count, b_given[0] + b_given[1] + b_given[2] + b_given[3],
               quiet_beats, late_writes);
      if (drained_cycle - quiet_cycle < 200)
        fail("engine idle before its responses came back");
      if (w_count != aw_count || w_beat != 0)
        fail("a burst was left open by the drain");
      if (b_given[0] + b_given[1] + b_given[2] + b_given[3] != aw_count)
        fail("responses outstanding when the engine reported idle");
      if (late_writes != 0)
        fail("write begun on the bus while quiescing");
      if (i >= 3 && (aw_count != begun_before_quiesce || aw_count >= 30))
        fail("writes behind a stalled L2 not as expected");
      repeat (3) @(posedge clk);
      #0.1 rst_n = 0;
      @(posedge clk);
      #0.1 rst_n = 1; quiesce = 0;
      slices_in_reset = 0;
      clear_counts;
      b_delay = 2;
      w_percent = 100;
      aw_percent = 100;
      for (n = 0; n < 8; n = n + 1)
        queue_chunk(n % 4, 1);
      wait_done(2000);
    end

    // Quiesce sampled on the edge that issues a chunk: the chunk has begun on
    // neither channel, so neither half may reach the bus, and the engine
    // reports idle with it held.
    clear_counts;
    start(4);
    queue_chunk(0, 0);
    run_start = cycle;
    @(posedge clk);
    #0.2;
    while (!u_dut.issue && cycle < run_start + 100) begin
      @(posedge clk);
      #0.2;
    end
    if (!u_dut.issue)
      fail("no chunk issued");
    quiesce = 1;
    slices_in_reset = 1;
    quiet_cycle = cycle;
    while (!bus_idle && cycle < quiet_cycle + 200) @(posedge clk);
    repeat (20) @(posedge clk);
    $display("quiesce at issue: %0d addresses, %0d bursts, %0d writes begun late, idle %0d",
             aw_count, w_count, late_writes, bus_idle);
    if (!bus_idle)
      fail("engine never idle with a chunk held");
    if (aw_count != 0 || w_count != 0 || w_beat != 0 || late_writes != 0)
      fail("chunk issued as quiesce was sampled reached the bus");
    #0.1 rst_n = 0;
    @(posedge clk);
    #0.1 rst_n = 1; quiesce = 0;
    slices_in_reset = 0;
    clear_counts;
    for (n = 0; n < 8; n = n + 1)
      queue_chunk(n % 4, 1);
    wait_done(2000);

    // Immediate reset with a second address waiting behind a stalled port
    clear_counts;
    aw_percent = 0;
    start(4);
    for (n = 0; n < 4; n = n + 1)
      queue_chunk(3, 1);
    run_start = cycle;
    while (!(awvalid && u_dut.aw_stage_valid_q) && cycle < run_start + 100) @(posedge clk);
    if (!(awvalid && u_dut.aw_stage_valid_q))
      fail("no address waited behind the stalled port");
    start(1);
    clear_counts;
    aw_percent = 100;
    for (n = 0; n < 4; n = n + 1)
      queue_chunk(n, 1);
    wait_done(2000);

    // Immediate reset from a random state, then clean traffic
    for (i = 0; i < 4; i = i + 1) begin
      clear_counts;
      aw_percent = 50; w_percent = 50; b_delay = 5 + i * 20;
      start(4);
      for (n = 0; n < 4 * 30; n = n + 1)
        queue_chunk($urandom % 4, 1);
      repeat (40 + ($urandom % 150)) @(posedge clk);
      start(1);
      if (awvalid !== 1'b0 || wvalid !== 1'b0 || bready !== 1'b0)
        fail("AXI control outputs not reset at once");
      clear_counts;
      aw_percent = 100; w_percent = 100; b_delay = 2;
      for (n = 0; n < 12; n = n + 1)
        queue_chunk(n % 4, 1);
      wait_done(2000);
    end

    if (errors == 0)
      $display("PASS tb_axi_wr");
    else
      $display("FAIL tb_axi_wr: %0d errors", errors);
    $finish;
  end

  initial begin
    #300000;
    $display("FAIL tb_axi_wr: watchdog");
    $finish;
  end

endmodule
