// Packs the subblock codes LSB first into 128-bit body beats, each subblock
// from a byte boundary. We split the shift over two stages: the first places
// an item within 32 bits, the second moves it by whole 32-bit steps and merges
// it with the partial beat. Full beats wait in a short queue that sends the
// start descriptor ahead of a superblock and zero beats after it up to a whole
// 64-byte chunk, and whose registered room is the advance of the whole coding
// pipeline.
module fbc_packer #(
  parameter PIXELS_PER_CYCLE = 2
) (
  input          clk,
  input          rst_n,
  output         advance,

  input  [((PIXELS_PER_CYCLE == 4) ? 2 : 1)-1:0]     item_valid,
  input  [128*((PIXELS_PER_CYCLE == 4) ? 2 : 1)-1:0] item_data,
  input  [6*((PIXELS_PER_CYCLE == 4) ? 2 : 1)-1:0]   item_length,
  input          item_subblock_start,
  input          item_superblock_start,
  input          item_superblock_end,
  input  [26:0]  number,

  input          header_word_pending,
  input          header_word_valid,
  input  [127:0] header_word,

  input          ingress_idle,
  input          staging_idle,
  input          coding_idle,

  output         sb_start_valid,
  input          sb_start_ready,
  output [26:0]  sb_start_number,

  output         body_valid,
  input          body_ready,
  output [127:0] body_data,
  output         body_last,

  output         header_valid,
  input          header_ready,
  output [127:0] header_data,
  output [26:0]  header_number,

  output         datapath_idle
);

  localparam LANES = (PIXELS_PER_CYCLE == 4) ? 2 : 1;
  localparam WINDOW = 128 * (LANES + 1);
  // Five entries at P = 1 and 2, so that a header line write on the output
  // link never stops coding. The pointers count modulo DEPTH.
  localparam DEPTH = (PIXELS_PER_CYCLE == 4) ? 8 : 5;
  localparam POINTER_BITS = 3;

  reg advance_enable;

  // Placement: nibble position of each item behind the held bits
  reg  [5:0] fill;
  reg  [6:0] place [0:LANES-1];
  reg  [6:0] item_end;
  reg  [1:0] emit;
  reg  [5:0] fill_next;

  always @(*) begin : p_place
    integer lane;
    item_end = {1'b0, fill};
    if (item_valid[0] & item_subblock_start) begin
      item_end = {1'b0, fill} + {6'd0, fill[0]};
    end
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      place[lane] = item_end;
      if (item_valid[lane]) begin
        item_end = item_end + {1'b0, item_length[6*lane +: 6]};
      end
    end
    emit = {1'b0, item_end > 7'd32} + {1'b0, item_end > 7'd64};
    // The rest after emit full beats is below 33 nibbles, so it is taken
    // modulo 64 and the second beat drops out.
    fill_next = item_end[5:0] - {emit[0], 5'd0};
    if (item_superblock_end) begin
      fill_next = 6'd0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fill <= 6'd0;
    end else if (advance_enable) begin
      fill <= fill_next;
    end
  end

  // First shift stage: within 32 bits
  reg          stage_valid;
  reg          stage_end;
  reg          stage_superblock_start;
  reg    [1:0] stage_emit;
  reg  [155:0] stage_data [0:LANES-1];
  reg    [3:0] stage_coarse [0:LANES-1];
  reg  [26:0]  start_number;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_end <= 1'b0;
    end else if (advance_enable) begin
      stage_valid <= |item_valid;
      stage_end <= item_superblock_end;
    end
  end

  always @(posedge clk) begin : p_fine
    integer lane;
    if (advance_enable & (|item_valid)) begin
      stage_superblock_start <= item_superblock_start;
      stage_emit <= emit;
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        stage_coarse[lane] <= place[lane][6:3];
        stage_data[lane] <= item_valid[lane] ? ({28'd0, item_data[128*lane +: 128]} << {place[lane][2:0], 2'b00}) : 156'd0;
      end
    end
  end

  always @(posedge clk) begin
    if (advance_enable & item_valid[0] & item_superblock_start) begin
      start_number <= number;
    end
  end

  // Second shift stage: 32-bit steps, merge with the partial beat
  reg  [127:0]    partial;
  reg  [WINDOW-1:0] merged;
  reg  [1:0]      superblock_beats;
  reg             first_pending;

  always @(*) begin : p_merge
    integer lane;
    merged = {{(WINDOW-128){1'b0}}, stage_superblock_start ? 128'd0 : partial};
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      merged = merged | ({{(WINDOW-156){1'b0}}, stage_data[lane]} << {stage_coarse[lane], 5'd0});
    end
  end

  wire         push_end = advance_enable & stage_end;
  wire         push_items = advance_enable & stage_valid;
  wire   [1:0] push_count = push_end ? 2'd1 : push_items ? stage_emit : 2'd0;

  always @(posedge clk) begin
    if (push_items) begin
      partial <= merged[128*stage_emit +: 128];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      superblock_beats <= 2'd0;
      first_pending <= 1'b0;
    end else begin
      if (push_end) begin
        superblock_beats <= 2'd0;
      end else begin
        superblock_beats <= superblock_beats + push_count;
      end
      if (push_items & stage_superblock_start & (stage_emit == 2'd0)) begin
        first_pending <= 1'b1;
      end else if (push_count != 2'd0) begin
        first_pending <= 1'b0;
      end
    end
  end

  // Beat queue
  reg  [127:0] queue_data [0:DEPTH-1];
  reg          queue_first [0:DEPTH-1];
  reg          queue_last [0:DEPTH-1];
  reg    [1:0] queue_pad [0:DEPTH-1];
  reg  [POINTER_BITS-1:0] write_pointer;
  reg  [POINTER_BITS-1:0] read_pointer;
  reg   [POINTER_BITS:0] queue_count;
  wire   [POINTER_BITS:0] write_sum = {1'b0, write_pointer} + {{(POINTER_BITS-1){1'b0}}, push_count};
  wire [POINTER_BITS-1:0] write_next = (write_sum >= DEPTH) ? write_sum - DEPTH : write_sum[POINTER_BITS-1:0];
  wire [POINTER_BITS-1:0] write_second = (write_pointer == DEPTH - 1) ? 0 : write_pointer + 1'b1;
  wire [POINTER_BITS-1:0] read_next = (read_pointer == DEPTH - 1) ? 0 : read_pointer + 1'b1;

  wire         first_now = first_pending | (push_items & stage_superblock_start);

  always @(posedge clk) begin
    if (push_end) begin
      queue_data[write_pointer] <= partial;
      queue_first[write_pointer] <= 1'b0;
      queue_last[write_pointer] <= 1'b1;
      queue_pad[write_pointer] <= 2'd3 - superblock_beats;
    end else if (push_items & (stage_emit != 2'd0)) begin
      queue_data[write_pointer] <= merged[127:0];
      queue_first[write_pointer] <= first_now;
      queue_last[write_pointer] <= 1'b0;
      if (stage_emit == 2'd2) begin
        queue_data[write_second] <= merged[255:128];
        queue_first[write_second] <= 1'b0;
        queue_last[write_second] <= 1'b0;
      end
    end
  end

  // Output side
  reg  [1:0] pad_left;
  reg        started;
  wire       head_valid = (queue_count != 0);
  wire       head_first = queue_first[read_pointer];
  wire       head_last = queue_last[read_pointer];
  wire [1:0] head_pad = queue_pad[read_pointer];
  wire       in_pad = (pad_left != 2'd0);
  wire       body_offer = in_pad | (head_valid & (~head_first | started));
  wire       body_take = body_offer & body_ready;
  wire       pop = body_take & ~in_pad;
  wire       last_taken = body_take & (in_pad ? (pad_left == 2'd1) : (head_last & (head_pad == 2'd0)));
  wire       start_offer = ~in_pad & head_valid & head_first & ~started;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= {POINTER_BITS{1'b0}};
      read_pointer <= {POINTER_BITS{1'b0}};
      queue_count <= 0;
      pad_left <= 2'd0;
      started <= 1'b0;
    end else begin
      write_pointer <= write_next;
      if (pop) begin
        read_pointer <= read_next;
      end
      queue_count <= queue_count + {{(POINTER_BITS-1){1'b0}}, push_count} - {{POINTER_BITS{1'b0}}, pop};
      if (start_offer & sb_start_ready) begin
        started <= 1'b1;
      end else if (pop & head_last) begin
        started <= 1'b0;
      end
      if (pop & head_last) begin
        pad_left <= head_pad;
      end else if (body_take & in_pad) begin
        pad_left <= pad_left - 2'd1;
      end
    end
  end

  assign sb_start_valid = start_offer;
  assign sb_start_number = start_number;
  assign body_valid = body_offer;
  assign body_data = in_pad ? 128'd0 : queue_data[read_pointer];
  assign body_last = in_pad ? (pad_left == 2'd1) : (head_valid & head_last & (head_pad == 2'd0));

  // Header, sent once its body_last beat is taken
  reg  [127:0] hold_data;
  reg   [26:0] hold_number;
  reg          hold_full;
  reg          hold_done;

  always @(posedge clk) begin
    if (header_word_valid) begin
      hold_data <= header_word;
      hold_number <= start_number;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
      hold_done <= 1'b0;
    end else begin
      if (header_word_valid) begin
        hold_full <= 1'b1;
        hold_done <= 1'b0;
      end else begin
        if (hold_full & hold_done & header_ready) begin
          hold_full <= 1'b0;
        end
        if (last_taken) begin
          hold_done <= 1'b1;
        end
      end
    end
  end

  assign header_valid = hold_full & hold_done;
  assign header_data = hold_data;
  assign header_number = hold_number;

  // Advance: room in the queue for the next cycle's pushes, and no header
  // about to complete while the previous one still waits. Being a register,
  // it leaves a cycle for its fan-out over the pipeline's enables.
  wire [POINTER_BITS:0] count_next = queue_count + {{(POINTER_BITS-1){1'b0}}, push_count} - {{POINTER_BITS{1'b0}}, pop};
  reg        idle;

  always @(posedge clk) begin
    if (!rst_n) begin
      advance_enable <= 1'b0;
      idle <= 1'b0;
    end else begin
      advance_enable <= (count_next + LANES <= DEPTH) & ~(hold_full & header_word_pending);
      idle <= ingress_idle & staging_idle & coding_idle & ~stage_valid & ~stage_end &
              (count_next == 0) & ~in_pad & ~hold_full;
    end
  end

  assign advance = advance_enable;
  assign datapath_idle = idle;

endmodule
