// Tile port receiver.
// The pins go straight into port registers in the south strip, which load in
// every cycle that ready is high, and the band takes each beat from there in
// the next cycle into a four-entry buffer and a head register that alone
// drives the crossbar's link selects. Ready is decided in the band a cycle
// ahead and registered again in the strip, so neither the pins nor tile_ready
// meet band logic within a cycle. The band grants a ready cycle only against a
// free slot of the five it holds, counting each grant until its beat is taken
// or the port register shows that none came. We count beats, check that last
// comes on beat 31 only, and offer the crossbar one cycle ahead the beat that
// will be in the head register after this edge.
module fbc_tile_rx (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          enable,

  input          tile_valid,
  output         tile_ready,
  input  [39:0]  tile_addr,
  input  [255:0] tile_data,
  input          tile_last,

  output         candidate_valid,
  output         candidate_first,
  output         candidate_last,
  output [2:0]   candidate_slice,
  input          take,

  output [255:0] head_data,
  output [26:0]  head_number,
  output         head_last,

  output         frame_error,
  output         superblock_taken,
  output         idle
);

  localparam SLOTS = 5;

  // Strip state
  reg         ready_q;
  reg         loaded_q;

  // Band state
  reg         grant_q;
  reg  [2:0]  slots_q;
  reg  [4:0]  beat_q;
  reg  [29:0] held_number_q;
  reg         frame_error_q;
  reg         superblock_taken_q;
  reg         take_q;
  reg  [3:0]  buffer_valid_q;
  reg  [1:0]  write_pointer_q;
  reg  [1:0]  read_pointer_q;
  reg         head_valid_q;

  // Port registers
  // Clocked whenever ready is high, whether or not a beat comes, so the pins
  // reach the flops directly and the clock gate sees a register only.
  // loaded_q marks the cycle after such an edge, in which the band reads them.
  wire         port_clk;
  reg          port_valid_q;
  reg  [255:0] port_data_q;
  reg  [29:0]  port_number_q;
  reg          port_last_q;

  fbc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk) begin
    port_valid_q  <= tile_valid;
    port_data_q   <= tile_data;
    port_number_q <= tile_addr[39:10];
    port_last_q   <= tile_last;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q  <= 1'b0;
      loaded_q <= 1'b0;
    end else begin
      ready_q  <= grant_q;
      loaded_q <= ready_q;
    end
  end

  // Beat count and framing check
  wire        new_beat = loaded_q & port_valid_q;
  wire        unused = loaded_q & ~port_valid_q;
  wire        first_beat = (beat_q == 5'd0);
  wire        final_beat = (beat_q == 5'd31);
  wire [29:0] beat_number = first_beat ? port_number_q : held_number_q;
  wire [4:0]  beat_next = beat_q + {4'd0, new_beat};

  always @(posedge clk) begin
    if (new_beat & first_beat)
      held_number_q <= port_number_q;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_q             <= 5'd0;
      frame_error_q      <= 1'b0;
      superblock_taken_q <= 1'b0;
    end else begin
      beat_q             <= beat_next;
      frame_error_q      <= new_beat & (port_last_q ^ final_beat);
      superblock_taken_q <= new_beat & final_beat;
    end
  end

  // Ready grants
  // A grant holds a slot from the edge that sets grant_q until its beat
  // leaves the head register or the port register shows no beat, three
  // edges later. With ENABLE low we grant only inside a superblock that has
  // begun, while its beats taken and the grants in flight are fewer than 32.
  // The sum is six bits wide so that it cannot wrap at the end of the
  // superblock, and an idle port, whose count is 0, closes at once.
  wire [2:0] slots_kept = slots_q - {2'd0, take_q} - {2'd0, unused};
  wire [5:0] beats_owed = {1'b0, beat_next} + {5'd0, grant_q} + {5'd0, ready_q};
  wire       open_next = enable | ((beat_next != 5'd0) & (beats_owed < 6'd32));
  wire       grant_next = (slots_kept != SLOTS) & open_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= 1'b0;
      slots_q <= 3'd0;
    end else begin
      grant_q <= grant_next;
      slots_q <= slots_kept + {2'd0, grant_next};
    end
  end

  // Band buffer
  // The credit above leaves an entry free at the write pointer whenever a
  // beat arrives, so a free entry there loads in every cycle.
  wire head_stays = head_valid_q & ~take_q;
  wire buffer_any = buffer_valid_q != 4'b0000;
  wire head_load = ~head_stays & buffer_any;

  wire [255:0] entry_data [0:3];
  wire [29:0]  entry_number [0:3];
  wire [3:0]   entry_first;
  wire [3:0]   entry_last;

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_entry
      wire         entry_clk;
      reg  [255:0] data_q;
      reg  [29:0]  number_q;
      reg          first_q;
      reg          last_q;

      fbc_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      ((write_pointer_q == e) & ~buffer_valid_q[e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data_q   <= port_data_q;
        number_q <= beat_number;
        first_q  <= first_beat;
        last_q   <= final_beat;
      end

      assign entry_data[e]   = data_q;
      assign entry_number[e] = number_q;
      assign entry_first[e]  = first_q;
      assign entry_last[e]   = last_q;
    end
  endgenerate

  reg [3:0] buffer_next;
  always @(*) begin
    buffer_next = buffer_valid_q;
    if (head_load)
      buffer_next[read_pointer_q] = 1'b0;
    if (new_beat)
      buffer_next[write_pointer_q] = 1'b1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      take_q          <= 1'b0;
      buffer_valid_q  <= 4'b0000;
      write_pointer_q <= 2'd0;
      read_pointer_q  <= 2'd0;
      head_valid_q    <= 1'b0;
    end else begin
      take_q          <= take;
      buffer_valid_q  <= buffer_next;
      write_pointer_q <= write_pointer_q + {1'b0, new_beat};
      read_pointer_q  <= read_pointer_q + {1'b0, head_load};
      head_valid_q    <= head_stays | buffer_any;
    end
  end

  // Head register
  wire         head_clk;
  reg  [255:0] head_data_q;
  reg  [29:0]  head_number_q;
  reg          head_first_q;
  reg          head_last_q;

  wire [3:0] read_select = 4'd1 << read_pointer_q;

  reg [255:0] read_data;
  reg [29:0]  read_number;
  integer r;
  always @(*) begin
    read_data   = 256'd0;
    read_number = 30'd0;
    for (r = 0; r < 4; r = r + 1) begin
      read_data   = read_data | ({256{read_select[r]}} & entry_data[r]);
      read_number = read_number | ({30{read_select[r]}} & entry_number[r]);
    end
  end

  wire read_first = (read_select & entry_first) != 4'd0;
  wire read_last  = (read_select & entry_last) != 4'd0;

  fbc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (~head_stays),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    head_data_q   <= read_data;
    head_number_q <= read_number;
    head_first_q  <= read_first;
    head_last_q   <= read_last;
  end

  // Candidate for the crossbar
  assign candidate_valid = head_stays | buffer_any;
  assign candidate_first = head_stays ? head_first_q : read_first;
  assign candidate_last  = head_stays ? head_last_q : read_last;
  assign candidate_slice = head_stays ? head_number_q[2:0] : read_number[2:0];

  assign head_data   = head_data_q;
  assign head_number = head_number_q[29:3];
  assign head_last   = head_last_q;

  assign tile_ready       = ready_q;
  assign frame_error      = frame_error_q;
  assign superblock_taken = superblock_taken_q;
  assign idle             = ~head_valid_q & ~buffer_any & ~new_beat & (beat_q == 5'd0);

endmodule
