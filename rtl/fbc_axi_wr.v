// AXI4 write engine for four slice output links.
// Every link fills its own ring of six 16-byte slots straight from the slice
// pins, enough for one chunk waiting for W and half of the next, and complete
// chunks are issued round-robin as two-beat bursts, the address into the AW
// stage register and the data through a small queue of issued links into the
// W stage register, so W can carry a beat every cycle. The stage registers sit
// with the engine in the band and hand over to a two-entry register slice per
// channel in the south strip, which alone sees the ready pins and reports its
// room from registers. Each W beat returns two credits as it enters the W
// stage and frees its two slots a cycle later, write responses go back to
// their link by ID, and while quiesce is set we begin no new write, finish
// those begun on the bus with zero strobes and collect every response.
module fbc_axi_wr (
  input            clk,
  input            rst_n,
  input            quiesce,
  input            scan_en,

  input  [3:0]     link_out_valid,
  input  [3:0]     link_out_strb,
  input  [135:0]   link_out_addr,
  input  [511:0]   link_out_data,
  output [3:0]     link_out_credit,
  output [3:0]     link_out_resp,

  output           axi_awvalid,
  input            axi_awready,
  output [1:0]     axi_awid,
  output [39:0]    axi_awaddr,
  output [7:0]     axi_awlen,
  output [2:0]     axi_awsize,
  output [1:0]     axi_awburst,
  output           axi_wvalid,
  input            axi_wready,
  output [255:0]   axi_wdata,
  output [31:0]    axi_wstrb,
  output           axi_wlast,
  input            axi_bvalid,
  output           axi_bready,
  input  [1:0]     axi_bid,
  input  [1:0]     axi_bresp,

  output           bus_idle,
  output           idle,
  output           bresp_error,
  output           chunk_written
);

  // Local copies of the reset and quiesce
  // The engine's reset and quiesce come from registers of its own, so the
  // reset control's nets end at these flops and never run through engine
  // logic into the pin registers. Both act one cycle after their inputs.
  reg reset_n_q;
  reg quiesce_q;

  always @(posedge clk) begin
    reset_n_q <= rst_n;
    quiesce_q <= quiesce;
  end

  // Chunk buffer size
  // Each link has a ring of PAIRS slot pairs, one W beat each, and a chunk
  // takes two consecutive pairs from the head. The slice starts with 4
  // credits, and we pulse the other CREDITS - 4 after our reset, so that
  // the slice can send the next chunk while the last one waits for W.
  localparam PAIRS = 3;
  localparam SLOTS = 2 * PAIRS;
  localparam CREDITS = 6;
  localparam [2:0] EXTRA_CREDITS = CREDITS - 4;

  wire [3:0]  release_low;
  wire [3:0]  release_high;
  wire [7:0]  load_onehot;
  reg  [3:0]  picked_q;

  // Chunk buffers
  wire [3:0]  chunk_complete;
  wire [3:0]  slots_empty;
  wire [33:0] chunk_addr [0:3];
  wire [255:0] pair_data [0:4*PAIRS-1];
  wire [31:0] pair_strb [0:4*PAIRS-1];
  wire [PAIRS-1:0] head_pair [0:3];
  wire [PAIRS-1:0] second_pair [0:3];

  genvar k;
  genvar s;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_link
      reg  [SLOTS-1:0] slot_valid_q;
      reg  [2:0]       fill_q;
      reg  [1:0]       fill_beat_q;
      reg              fill_chunk_q;
      reg  [PAIRS-1:0] head_q;
      reg              head_chunk_q;
      reg  [2:0]       owed_q;
      reg              credit_q;
      wire [127:0]     slot_data [0:SLOTS-1];
      wire [SLOTS-1:0] slot_strb;
      wire [SLOTS-1:0] slot_open;

      for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
        wire         slot_clk;
        reg  [127:0] data_q;
        reg          strb_q;

        // A free slot at the fill pointer is clocked every cycle, so its
        // enable is registered and the pins reach the flops directly.
        assign slot_open[s] = (fill_q == s) & ~slot_valid_q[s];

        fbc_clock_gate u_slot_gate (
          .clk         (clk),
          .enable      (slot_open[s]),
          .test_enable (scan_en),
          .gated_clk   (slot_clk)
        );

        always @(posedge slot_clk) begin
          data_q <= link_out_data[128*k +: 128];
          strb_q <= link_out_strb[k];
        end

        assign slot_data[s] = data_q;
        assign slot_strb[s] = strb_q;
      end

      // Chunk addresses, one for the chunk at the head and one for the next,
      // each written with the first beat of its chunk
      wire        first_open = (fill_beat_q == 2'd0) & (slot_open != {SLOTS{1'b0}});
      wire [1:0]  addr_open = {first_open & fill_chunk_q, first_open & ~fill_chunk_q};

      for (s = 0; s < 2; s = s + 1) begin : g_addr
        wire        addr_clk;
        reg  [33:0] addr_q;

        fbc_clock_gate u_addr_gate (
          .clk         (clk),
          .enable      (addr_open[s]),
          .test_enable (scan_en),
          .gated_clk   (addr_clk)
        );

        always @(posedge addr_clk) begin
          addr_q <= link_out_addr[34*k +: 34];
        end
      end

      // Slot occupancy
      wire [PAIRS-1:0] second_q = {head_q[PAIRS-2:0], head_q[PAIRS-1]};
      wire [PAIRS-1:0] pair_free = ({PAIRS{release_low[k]}} & head_q) | ({PAIRS{release_high[k]}} & second_q);
      wire [SLOTS-1:0] slot_fill = link_out_valid[k] ? ({{(SLOTS-1){1'b0}}, 1'b1} << fill_q) : {SLOTS{1'b0}};
      wire [SLOTS-1:0] slot_free;
      wire [PAIRS-1:0] pair_full;

      for (s = 0; s < PAIRS; s = s + 1) begin : g_pair
        assign slot_free[2*s +: 2] = {2{pair_free[s]}};
        assign pair_full[s] = slot_valid_q[2*s] & slot_valid_q[2*s + 1];
        assign pair_data[PAIRS*k + s] = {slot_data[2*s + 1], slot_data[2*s]};
        assign pair_strb[PAIRS*k + s] = {{16{slot_strb[2*s + 1]}}, {16{slot_strb[2*s]}}};
      end

      // Credits owed to the slice, one pulse a cycle
      wire pair_loaded = load_onehot[2*k] | load_onehot[2*k + 1];
      wire credit_now = (owed_q != 3'd0) | pair_loaded;
      wire [2:0] owed_add = pair_loaded ? 3'd2 : 3'd0;

      always @(posedge clk) begin
        if (!reset_n_q) begin
          slot_valid_q <= {SLOTS{1'b0}};
          fill_q       <= 3'd0;
          fill_beat_q  <= 2'd0;
          fill_chunk_q <= 1'b0;
          head_q       <= {{(PAIRS-1){1'b0}}, 1'b1};
          head_chunk_q <= 1'b0;
          owed_q       <= EXTRA_CREDITS;
          credit_q     <= 1'b0;
        end else begin
          slot_valid_q <= (slot_valid_q & ~slot_free) | slot_fill;
          if (link_out_valid[k]) begin
            fill_q       <= (fill_q == SLOTS - 1) ? 3'd0 : fill_q + 3'd1;
            fill_beat_q  <= fill_beat_q + 2'd1;
            fill_chunk_q <= fill_chunk_q ^ (fill_beat_q == 2'd3);
          end
          if (release_high[k]) begin
            head_q       <= {second_q[PAIRS-2:0], second_q[PAIRS-1]};
            head_chunk_q <= ~head_chunk_q;
          end
          owed_q       <= owed_q + owed_add - {2'd0, credit_now};
          credit_q     <= credit_now;
        end
      end

      assign chunk_complete[k] = ((head_q & pair_full) != {PAIRS{1'b0}}) & ((second_q & pair_full) != {PAIRS{1'b0}})
                                 & ~picked_q[k];
      assign slots_empty[k]    = (slot_valid_q == {SLOTS{1'b0}});
      assign chunk_addr[k]     = head_chunk_q ? g_addr[1].addr_q : g_addr[0].addr_q;
      assign head_pair[k]      = head_q;
      assign second_pair[k]    = second_q;
      assign link_out_credit[k] = credit_q;
    end
  endgenerate

  // Issue
  // A chunk is issued only into an empty AW stage, at most every other cycle,
  // which is the rate of its two W beats.
  reg  [1:0]  turn_q;
  reg  [7:0]  outstanding_q;
  reg         aw_stage_valid_q;

  function [1:0] first_request;
    input [3:0] request;
    input [1:0] start;
    integer step;
    reg [1:0] index;
    reg found;
    begin
      first_request = start;
      found = 1'b0;
      for (step = 0; step < 4; step = step + 1) begin
        index = start + step[1:0];
        if (!found && request[index]) begin
          first_request = index;
          found = 1'b1;
        end
      end
    end
  endfunction

  wire issue_allowed = ~quiesce_q & (outstanding_q < 8'd252) & ~aw_stage_valid_q;
  wire issue = issue_allowed & (chunk_complete != 4'd0);
  wire [1:0] issue_link = first_request(chunk_complete, turn_q);
  wire [3:0] issue_onehot = issue ? (4'd1 << issue_link) : 4'd0;

  always @(posedge clk) begin
    if (!reset_n_q) begin
      turn_q   <= 2'd0;
      picked_q <= 4'd0;
    end else begin
      if (issue)
        turn_q <= issue_link + 2'd1;
      picked_q <= (picked_q | issue_onehot) & ~release_high;
    end
  end

  // Queue of issued links waiting for their data
  reg  [1:0] queue_q [0:3];
  reg  [1:0] queue_head_q;
  reg  [1:0] queue_tail_q;
  reg  [2:0] queue_count_q;

  reg        wsel_valid_q;
  reg  [1:0] wsel_link_q;
  reg        wsel_beat_q;
  reg  [7:0] wsel_onehot_q;
  reg        stage_load_q;

  wire queue_empty = (queue_count_q == 3'd0);

  // Beat selection, one load behind the W stage
  // wsel follows the beats that the W stage register has loaded, but learns
  // of a load only through stage_load_q, one cycle later. A beat stays in its
  // slots until then, so the chunk buffer serves as the second entry of the
  // stage. After a load the stage takes the beat after wsel, otherwise wsel's
  // own.
  wire [1:0] queue_head_link = queue_q[queue_head_q];
  wire       next_is_queued = stage_load_q & wsel_beat_q;
  wire       next_beat = wsel_beat_q ^ stage_load_q;
  wire [7:0] next_onehot = next_is_queued ? (8'd1 << {queue_head_link, 1'b0}) : stage_load_q ? (wsel_onehot_q << 1) : wsel_onehot_q;
  wire       next_ready = next_is_queued ? ~queue_empty : wsel_valid_q;

  wire wsel_done = ~wsel_valid_q | (stage_load_q & wsel_beat_q);
  wire queue_pop = wsel_done & ~queue_empty;
  wire bypass = wsel_done & queue_empty & issue;
  wire queue_push = issue & ~bypass;

  always @(posedge clk) begin
    if (queue_push)
      queue_q[queue_tail_q] <= issue_link;
  end

  always @(posedge clk) begin
    if (!reset_n_q) begin
      queue_head_q  <= 2'd0;
      queue_tail_q  <= 2'd0;
      queue_count_q <= 3'd0;
    end else begin
      queue_head_q  <= queue_head_q + {1'b0, queue_pop};
      queue_tail_q  <= queue_tail_q + {1'b0, queue_push};
      queue_count_q <= queue_count_q + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  reg        wsel_valid_next;
  reg  [1:0] wsel_link_next;
  reg        wsel_beat_next;

  always @(*) begin
    wsel_valid_next = wsel_valid_q;
    wsel_link_next  = wsel_link_q;
    wsel_beat_next  = wsel_beat_q;
    if (stage_load_q & ~wsel_beat_q) begin
      wsel_beat_next = 1'b1;
    end else if (wsel_done) begin
      wsel_valid_next = queue_pop | bypass;
      wsel_link_next  = queue_pop ? queue_head_link : issue_link;
      wsel_beat_next  = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!reset_n_q) begin
      wsel_valid_q  <= 1'b0;
      wsel_link_q   <= 2'd0;
      wsel_beat_q   <= 1'b0;
      wsel_onehot_q <= 8'd0;
    end else begin
      wsel_valid_q  <= wsel_valid_next;
      wsel_link_q   <= wsel_link_next;
      wsel_beat_q   <= wsel_beat_next;
      wsel_onehot_q <= wsel_valid_next ? (8'd1 << {wsel_link_next, wsel_beat_next}) : 8'd0;
    end
  end

  // Wide beat multiplexer
  // Beat 0 of a chunk is the link's head pair and beat 1 the pair after it.
  reg [255:0] beat_mux;
  reg [31:0]  strb_mux;
  reg         pair_pick;
  integer j;
  integer p;
  always @(*) begin
    beat_mux = 256'd0;
    strb_mux = 32'd0;
    for (j = 0; j < 4; j = j + 1) begin
      for (p = 0; p < PAIRS; p = p + 1) begin
        pair_pick = (next_onehot[2*j] & head_pair[j][p]) | (next_onehot[2*j + 1] & second_pair[j][p]);
        beat_mux = beat_mux | ({256{pair_pick}} & pair_data[PAIRS*j + p]);
        strb_mux = strb_mux | ({32{pair_pick}} & pair_strb[PAIRS*j + p]);
      end
    end
  end

  // Slot release
  // The beat loaded in the last cycle frees its slots now, as early as a
  // register set on the load itself would, without wready in its cone.
  wire [3:0] wsel_link_onehot = 4'd1 << wsel_link_q;

  assign release_low  = (stage_load_q & ~wsel_beat_q) ? wsel_link_onehot : 4'd0;
  assign release_high = (stage_load_q & wsel_beat_q) ? wsel_link_onehot : 4'd0;

  // Chunks not yet begun on W
  // unstarted_q counts issued chunks whose first beat has not entered the W
  // port slice, and learns of each such push one cycle late through
  // first_taken_q. Chunks enter W in the order they were issued, and none is
  // issued while the AW stage is full, so the chunk in the AW stage is the
  // newest, and it has begun on W once the count is zero. In the cycle after
  // a first beat is pushed, the W stage holds a second beat, so the late count
  // is exact wherever a first beat is staged, and a held address waits at
  // most one cycle longer than it must.
  reg  [2:0] unstarted_q;
  reg        first_taken_q;
  reg        stage_valid_q;
  reg        stage_last_q;
  wire       w_take;

  always @(posedge clk) begin
    if (!reset_n_q) begin
      unstarted_q   <= 3'd0;
      first_taken_q <= 1'b0;
    end else begin
      unstarted_q   <= unstarted_q + {2'd0, issue} - {2'd0, first_taken_q};
      first_taken_q <= w_take & ~stage_last_q;
    end
  end

  wire none_unstarted = (unstarted_q == 3'd0);
  wire one_unstarted  = (unstarted_q == 3'd1);

  // Newest chunk held while quiescing
  // A chunk whose address is still in the AW stage and whose first beat has
  // not entered the W port slice has not begun on the bus, so while quiescing
  // we let neither half of it into a port slice. Its first beat waits in the
  // W stage, where it is the only chunk left unstarted.
  wire newest_first_staged = aw_stage_valid_q & one_unstarted & stage_valid_q & ~stage_last_q;
  wire chunk_held = quiesce_q & newest_first_staged;

  // W stage register
  // The stage hands its beat to the port slice whenever the slice has room,
  // which the slice reports from its own registers, so no ready pin reaches
  // the band. While quiescing, a stage beat goes on only after a cycle in
  // which it was neither newly loaded nor the held chunk's first beat, which
  // w_release_q and w_taken_q record.
  reg  [255:0] stage_data_q;
  reg  [31:0]  stage_strb_q;
  reg          w_release_q;
  reg          w_taken_q;
  wire         w_space;

  wire w_offer = stage_valid_q & (~quiesce_q | (w_release_q & ~w_taken_q));
  assign w_take = w_offer & w_space;
  wire stage_load = (~stage_valid_q | w_take) & next_ready;

  // Credits go back on the load itself, a cycle before the slots are freed.
  // A beat sent on such a credit passes the credit register, the slice's
  // input register, its credit count and its output register before it
  // reaches a slot, so the slot is free three cycles before it arrives.
  assign load_onehot = {8{stage_load}} & next_onehot;

  always @(posedge clk) begin
    if (!reset_n_q) begin
      stage_valid_q <= 1'b0;
      stage_load_q  <= 1'b0;
      w_release_q   <= 1'b0;
      w_taken_q     <= 1'b0;
    end else begin
      stage_valid_q <= (stage_valid_q & ~w_take) | next_ready;
      stage_load_q  <= stage_load;
      w_release_q   <= stage_valid_q & ~newest_first_staged;
      w_taken_q     <= w_take;
    end
  end

  // stage_last_q is read only while stage_valid_q is set, so it needs no
  // reset and loads with the data, behind the same clock gate.
  always @(posedge clk) begin
    if (stage_load) begin
      stage_data_q <= beat_mux;
      stage_strb_q <= strb_mux;
      stage_last_q <= next_beat;
    end
  end

  // W port slice
  // A two-entry register slice in the south strip: the port register that
  // drives the pins and a skid register behind it. wready reaches only the
  // port register's loads and w_ready_q, which takes the pin as it is. The
  // skid is full while w_pending_q is set and the last edge saw wready low, so
  // its state and the room reported to the band come from registers alone.
  // A beat that enters the port register while quiescing shows zero strobes.
  // The port registers hold through a multiplexer, never a clock gate
  // (no_clock_gate, read by synthesis), because a gate's enable would need
  // wready ahead of the gate's early clock.
  reg          wvalid_q;
  (* no_clock_gate *) reg          wlast_q;
  (* no_clock_gate *) reg  [255:0] wdata_q;
  (* no_clock_gate *) reg  [31:0]  wstrb_q;
  reg          w_ready_q;
  reg          w_pending_q;
  reg  [255:0] w_skid_data_q;
  reg  [31:0]  w_skid_strb_q;
  reg          w_skid_last_q;

  wire         w_skid_full = w_pending_q & ~w_ready_q;
  wire         w_port_free = ~wvalid_q | axi_wready;
  wire         w_next_valid = w_skid_full | w_take;
  wire [255:0] w_next_data = w_skid_full ? w_skid_data_q : stage_data_q;
  wire [31:0]  w_next_strb = w_skid_full ? w_skid_strb_q : stage_strb_q;
  wire         w_next_last = w_skid_full ? w_skid_last_q : stage_last_q;
  wire         w_shown = w_next_valid & reset_n_q;

  assign w_space = ~w_skid_full;

  always @(posedge clk) begin
    w_ready_q <= axi_wready;
  end

  always @(posedge clk) begin
    if (!reset_n_q) begin
      wvalid_q    <= 1'b0;
      w_pending_q <= 1'b0;
    end else begin
      wvalid_q    <= ~w_port_free | w_next_valid;
      w_pending_q <= wvalid_q & w_next_valid;
    end
  end

  always @(posedge clk) begin
    if (w_port_free | ~reset_n_q) begin
      wstrb_q <= w_next_strb & {32{w_shown & ~quiesce_q}};
      wlast_q <= w_next_last & w_shown;
    end
  end

  always @(posedge clk) begin
    if (w_port_free)
      wdata_q <= w_next_data;
  end

  // The skid register loads in every cycle in which it is empty, so its
  // clock gate sees registers only.
  wire w_skid_clk;

  fbc_clock_gate u_w_skid_gate (
    .clk         (clk),
    .enable      (w_space),
    .test_enable (scan_en),
    .gated_clk   (w_skid_clk)
  );

  always @(posedge w_skid_clk) begin
    w_skid_data_q <= stage_data_q;
    w_skid_strb_q <= stage_strb_q;
    w_skid_last_q <= stage_last_q;
  end

  // AW stage register
  // While quiescing, the address goes on only once the chunk has begun on
  // W, which aw_release_q records a cycle late and never for a chunk issued
  // in that cycle.
  reg  [1:0]  aw_stage_id_q;
  reg  [33:0] aw_stage_addr_q;
  reg         aw_release_q;
  wire        aw_space;

  wire aw_offer = aw_stage_valid_q & (~quiesce_q | aw_release_q);
  wire aw_take = aw_offer & aw_space;

  always @(posedge clk) begin
    if (!reset_n_q) begin
      aw_stage_valid_q <= 1'b0;
      aw_release_q     <= 1'b0;
    end else begin
      aw_stage_valid_q <= issue | (aw_stage_valid_q & ~aw_take);
      aw_release_q     <= none_unstarted & ~issue;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      aw_stage_id_q   <= issue_link;
      aw_stage_addr_q <= chunk_addr[issue_link];
    end
  end

  // AW port slice
  // The same two-entry slice as for W. aw_shown_q keeps awvalid of the last
  // cycle, so that with aw_ready_q it marks a handshake on the last edge.
  reg         awvalid_q;
  (* no_clock_gate *) reg  [1:0]  awid_q;
  (* no_clock_gate *) reg  [33:0] awaddr_q;
  reg         aw_ready_q;
  reg         aw_pending_q;
  reg         aw_shown_q;
  reg  [1:0]  aw_skid_id_q;
  reg  [33:0] aw_skid_addr_q;

  wire        aw_skid_full = aw_pending_q & ~aw_ready_q;
  wire        aw_port_free = ~awvalid_q | axi_awready;
  wire        aw_next_valid = aw_skid_full | aw_take;
  wire [1:0]  aw_next_id = aw_skid_full ? aw_skid_id_q : aw_stage_id_q;
  wire [33:0] aw_next_addr = aw_skid_full ? aw_skid_addr_q : aw_stage_addr_q;
  wire        awfire = aw_shown_q & aw_ready_q;

  assign aw_space = ~aw_skid_full;

  always @(posedge clk) begin
    aw_ready_q <= axi_awready;
  end

  always @(posedge clk) begin
    if (!reset_n_q) begin
      awvalid_q    <= 1'b0;
      aw_pending_q <= 1'b0;
      aw_shown_q   <= 1'b0;
    end else begin
      awvalid_q    <= ~aw_port_free | aw_next_valid;
      aw_pending_q <= awvalid_q & aw_next_valid;
      aw_shown_q   <= awvalid_q;
    end
  end

  always @(posedge clk) begin
    if (aw_port_free | ~reset_n_q)
      awid_q <= aw_next_id & {2{aw_next_valid & reset_n_q}};
  end

  always @(posedge clk) begin
    if (aw_port_free)
      awaddr_q <= aw_next_addr;
  end

  always @(posedge clk) begin
    if (aw_space) begin
      aw_skid_id_q   <= aw_stage_id_q;
      aw_skid_addr_q <= aw_stage_addr_q;
    end
  end

  // Response channel
  // The B pins go straight into flops without reset, so the engine's reset
  // net stays off the flops beside the pins. A handshake that they catch on
  // the first reset edge is dropped through b_live_q, which the reset clears
  // and which rises a cycle after bready_q, so that bready_q itself drives
  // little more than its pin.
  reg        bready_q;
  reg        b_live_q;
  reg        bvalid_q;
  reg  [1:0] bid_q;
  reg  [1:0] bresp_q;
  reg  [3:0] resp_q;

  always @(posedge clk) begin
    bvalid_q <= axi_bvalid;
    bid_q    <= axi_bid;
    bresp_q  <= axi_bresp;
  end

  wire b_taken = bvalid_q & b_live_q;

  always @(posedge clk) begin
    if (!reset_n_q) begin
      bready_q      <= 1'b0;
      b_live_q      <= 1'b0;
      resp_q        <= 4'd0;
      outstanding_q <= 8'd0;
    end else begin
      bready_q      <= 1'b1;
      b_live_q      <= bready_q;
      resp_q        <= b_taken ? (4'd1 << bid_q) : 4'd0;
      outstanding_q <= outstanding_q + {7'd0, awfire} - {7'd0, b_taken};
    end
  end

  // Ports
  assign axi_awvalid = awvalid_q;
  assign axi_awid    = awid_q;
  assign axi_awaddr  = {awaddr_q, 6'd0};
  assign axi_awlen   = 8'd1;
  assign axi_awsize  = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_wvalid  = wvalid_q;
  assign axi_wdata   = wdata_q;
  assign axi_wstrb   = wstrb_q;
  assign axi_wlast   = wlast_q;
  assign axi_bready  = bready_q;

  assign link_out_resp = resp_q;
  assign bresp_error   = b_taken & (bresp_q != 2'd0);
  assign chunk_written = b_taken;

  // Idle
  // A held newest chunk counts as idle, because the reset that follows drops
  // it. Everything older has then left both port slices.
  wire aw_slice_idle = ~awvalid_q & ~aw_skid_full;
  wire w_slice_idle = ~wvalid_q & ~w_skid_full;
  wire aw_stage_idle = aw_slice_idle & (~aw_stage_valid_q | chunk_held);
  wire w_stage_idle = w_slice_idle & (chunk_held | (~stage_valid_q & queue_empty & ~wsel_valid_q));
  assign bus_idle = aw_stage_idle & w_stage_idle & (outstanding_q == 8'd0) & ~awfire & ~b_taken;
  assign idle     = bus_idle & (slots_empty == 4'hf);

endmodule
