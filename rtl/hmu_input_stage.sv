// Input stage and lane schedule

module hmu_input_stage
  import hmu_pkg::*;
#(
  parameter int L = LANES
) (
  input  logic clk,
  input  logic rst_n,

  input  logic pix_in_valid,
  output logic pix_in_ready,
  input  logic pix_in_sof,
  input  logic [16*L-1:0] pix_in_phase,
  input  logic [8*L-1:0] pix_in_mod,
  input  logic [40*L-1:0] pix_in_intensity,

  input  frame_cfg_t current,
  input  logic [15:0] idle_limit,
  input  logic output_room,

  output logic advance,
  output logic [16*L-1:0] lane_phase,
  output logic [8*L-1:0] lane_mod,
  output logic [40*L-1:0] lane_intensity,
  output pixel_pos_t lane_pos [L],
  output stripe_pos_t stripe_pos,

  output logic sof_take,
  output frame_cfg_t sof_config,
  output logic [1:0] sof_slot,
  output logic sof_early,
  output logic size_error,
  output logic stray,
  output logic busy
);

  localparam int BEAT_BITS = 64 * L + 1;

  typedef enum logic [1:0] {
    BEAT_NORMAL,
    BEAT_START,
    BEAT_TAIL,
    BEAT_FLUSH
  } beat_t;

  // lane 0 record, delayed for the other lanes
  typedef struct packed {
    logic active;
    logic first_row;
    logic first_col;
    logic last_col;
    logic [9:0] column;
    logic [1:0] slot;
    logic [L-1:0] lane_valid;
    logic [L-1:0] lane_last;
  } lane_record_t;

  // skid register
  logic [BEAT_BITS-1:0] entry [3];
  logic [1:0] count;
  logic [BEAT_BITS-1:0] incoming;
  logic push;
  logic pop;
  logic [1:0] count_next;
  logic head_valid_next;
  logic head_sof_next;

  // registered decision
  logic drop;
  beat_t beat_type;
  logic [10:0] start_width;
  logic [12:0] start_height;
  logic start_size_error;

  // lane 0 schedule
  logic lane0_active;
  logic [9:0] column;
  logic [12:0] base_row;
  logic [10:0] frame_width;
  logic [12:0] frame_height;
  logic [1:0] frame_slot;
  logic [1:0] next_slot;
  logic [2:0] tail_left;
  logic deferred;
  logic [10:0] prev_width;
  logic [1:0] prev_slot;
  logic flush_needed;
  logic flush_active;
  logic [10:0] flush_left;
  logic [10:0] flush_column;
  logic upper_valid;
  logic upper_last;
  logic [1:0] upper_slot;
  logic [15:0] idle_count;

  logic lane0_active_next;
  logic [9:0] column_next;
  logic [12:0] base_row_next;
  logic [10:0] frame_width_next;
  logic [12:0] frame_height_next;
  logic [1:0] frame_slot_next;
  logic [1:0] next_slot_next;
  logic [2:0] tail_left_next;
  logic deferred_next;
  logic [10:0] prev_width_next;
  logic [1:0] prev_slot_next;
  logic flush_needed_next;
  logic flush_active_next;
  logic [10:0] flush_left_next;
  logic [10:0] flush_column_next;
  logic upper_valid_next;
  logic upper_last_next;
  logic [1:0] upper_slot_next;
  logic [15:0] idle_count_next;

  logic advance_next;
  logic drop_next;
  beat_t beat_type_next;
  logic [10:0] start_width_next;
  logic [12:0] start_height_next;
  logic start_size_error_next;

  // accept input beats
  assign incoming = {pix_in_sof, pix_in_intensity, pix_in_mod, pix_in_phase};
  assign push = pix_in_valid & pix_in_ready;
  assign pop = (advance & (beat_type != BEAT_FLUSH)) | drop;

  // count the beats that stay after this edge, the one arriving now aside
  logic [1:0] count_kept;

  assign count_kept = count - {1'b0, pop};
  assign count_next = count_kept + {1'b0, push};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      pix_in_ready <= 1'b0;
    end else begin
      count <= count_next;
      pix_in_ready <= count_next != 2'd3;
    end
  end

  // shift the entries down and write the new beat above the kept ones
  always_ff @(posedge clk) begin
    if (push & (count_kept == 2'd0)) begin
      entry[0] <= incoming;
    end else if (pop) begin
      entry[0] <= entry[1];
    end
    if (push & (count_kept == 2'd1)) begin
      entry[1] <= incoming;
    end else if (pop) begin
      entry[1] <= entry[2];
    end
    if (push & (count_kept == 2'd2)) begin
      entry[2] <= incoming;
    end
  end

  // keep the configuration present when each sof beat is accepted
  // An entry's configuration is loaded and shifted only with its sof bit set, since no other beat reads it.
  frame_cfg_t entry_config [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 3; index++) begin
        entry_config[index] <= '0;
      end
    end else begin
      if (push & (count_kept == 2'd0)) begin
        if (pix_in_sof) begin
          entry_config[0] <= current;
        end
      end else if (pop & entry[1][BEAT_BITS-1]) begin
        entry_config[0] <= entry_config[1];
      end
      if (push & (count_kept == 2'd1)) begin
        if (pix_in_sof) begin
          entry_config[1] <= current;
        end
      end else if (pop & entry[2][BEAT_BITS-1]) begin
        entry_config[1] <= entry_config[2];
      end
      if (push & (count_kept == 2'd2) & pix_in_sof) begin
        entry_config[2] <= current;
      end
    end
  end

  assign sof_config = entry_config[0];

  // look ahead at the head beat of the next cycle
  // The decision leaves out the beat arriving now, so no input port reaches it. The third entry keeps the stream at one beat a cycle.
  always_comb begin
    head_valid_next = count_kept != 2'd0;
    if (pop) begin
      head_sof_next = entry[1][BEAT_BITS-1];
    end else begin
      head_sof_next = entry[0][BEAT_BITS-1];
    end
  end

  assign lane_phase = entry[0][16*L-1:0];
  assign lane_mod = entry[0][24*L-1:16*L];
  assign lane_intensity = entry[0][64*L-1:24*L];

  // step the lane 0 schedule
  logic head_sof;
  logic end_of_row;
  logic end_of_frame;

  assign head_sof = entry[0][BEAT_BITS-1];
  assign end_of_row = {1'b0, column} == frame_width - 11'd1;
  assign end_of_frame = end_of_row & (base_row + 13'(L) >= frame_height);

  always_comb begin
    lane0_active_next = lane0_active;
    column_next = column;
    base_row_next = base_row;
    frame_width_next = frame_width;
    frame_height_next = frame_height;
    frame_slot_next = frame_slot;
    next_slot_next = next_slot;
    tail_left_next = tail_left;
    deferred_next = deferred;
    prev_width_next = prev_width;
    prev_slot_next = prev_slot;
    flush_needed_next = flush_needed;
    flush_active_next = flush_active;
    flush_left_next = flush_left;
    flush_column_next = flush_column;
    upper_valid_next = upper_valid;
    upper_last_next = upper_last;
    upper_slot_next = upper_slot;

    if (advance) begin
      case (beat_type)
        BEAT_START: begin
          lane0_active_next = 1'b1;
          column_next = 10'd1;
          base_row_next = 13'd0;
          frame_width_next = start_width;
          frame_height_next = start_height;
          frame_slot_next = next_slot;
          next_slot_next = next_slot + 2'd1;
          upper_valid_next = deferred;
          upper_last_next = 1'b1;
          upper_slot_next = prev_slot;
          deferred_next = 1'b0;
          flush_needed_next = 1'b0;
          if (tail_left != 3'd0) begin
            tail_left_next = tail_left - 3'd1;
          end
        end
        BEAT_NORMAL: begin
          if (end_of_frame) begin
            lane0_active_next = 1'b0;
            tail_left_next = 3'(frame_height - 13'd1 - base_row);
            deferred_next = (frame_height - 13'd1 - base_row) == 13'(L - 1);
            prev_width_next = frame_width;
            prev_slot_next = frame_slot;
            flush_needed_next = 1'b1;
          end else if (end_of_row) begin
            column_next = 10'd0;
            base_row_next = base_row + 13'(L);
            upper_valid_next = 1'b1;
            upper_last_next = 1'b0;
            upper_slot_next = frame_slot;
          end else begin
            column_next = column + 10'd1;
          end
        end
        BEAT_TAIL: begin
          tail_left_next = tail_left - 3'd1;
        end
        default: begin
          flush_column_next = flush_column + 11'd1;
          flush_left_next = flush_left - 11'd1;
          if (flush_left == 11'd1) begin
            flush_active_next = 1'b0;
            deferred_next = 1'b0;
            flush_needed_next = 1'b0;
          end
        end
      endcase
    end

    if (push) begin
      idle_count_next = 16'd0;
    end else if (idle_count != 16'hFFFF) begin
      idle_count_next = idle_count + 16'd1;
    end else begin
      idle_count_next = idle_count;
    end
  end

  // decide the next cycle's beat
  logic width_change;
  logic between_frames;
  frame_cfg_t head_config;
  logic flush_start;

  assign head_config = pop ? entry_config[1] : entry_config[0];

  assign width_change = head_config.width != prev_width_next;
  assign between_frames = !lane0_active_next & !flush_active_next;

  always_comb begin
    flush_start = 1'b0;
    if (between_frames & (tail_left_next == 3'd0) & flush_needed_next) begin
      if (idle_count >= idle_limit) begin
        flush_start = 1'b1;
      end
      if (head_valid_next & head_sof_next & width_change & deferred_next) begin
        flush_start = 1'b1;
      end
    end

    advance_next = 1'b0;
    drop_next = 1'b0;
    beat_type_next = BEAT_NORMAL;
    start_width_next = head_config.width;
    start_height_next = head_config.height;
    start_size_error_next = 1'b0;

    if (flush_start) begin
      beat_type_next = BEAT_FLUSH;
      advance_next = output_room;
    end else if (flush_active_next) begin
      beat_type_next = BEAT_FLUSH;
      advance_next = output_room;
    end else if (head_valid_next) begin
      if (lane0_active_next) begin
        beat_type_next = BEAT_NORMAL;
        advance_next = output_room;
      end else if (head_sof_next) begin
        beat_type_next = BEAT_START;
        advance_next = output_room;
        if (width_change & (tail_left_next != 3'd0)) begin
          start_width_next = prev_width_next;
          start_size_error_next = 1'b1;
        end
      end else if (tail_left_next != 3'd0) begin
        beat_type_next = BEAT_TAIL;
        advance_next = output_room;
      end else begin
        drop_next = 1'b1;
      end
    end
  end

  // load the flush length when it starts
  logic [10:0] flush_left_loaded;
  logic [10:0] flush_column_loaded;

  always_comb begin
    flush_left_loaded = flush_left_next;
    flush_column_loaded = flush_column_next;
    if (flush_start) begin
      flush_left_loaded = prev_width_next + 11'(FLUSH_EXTRA);
      flush_column_loaded = 11'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane0_active <= 1'b0;
      column <= 10'd0;
      base_row <= 13'd0;
      frame_width <= 11'd64;
      frame_height <= 13'd2;
      frame_slot <= 2'd0;
      next_slot <= 2'd0;
      tail_left <= 3'd0;
      deferred <= 1'b0;
      prev_width <= 11'd1024;
      prev_slot <= 2'd0;
      flush_needed <= 1'b0;
      flush_active <= 1'b0;
      flush_left <= 11'd0;
      flush_column <= 11'd0;
      upper_valid <= 1'b0;
      upper_last <= 1'b0;
      upper_slot <= 2'd0;
      idle_count <= 16'd0;
      advance <= 1'b0;
      drop <= 1'b0;
      beat_type <= BEAT_NORMAL;
      start_width <= 11'd64;
      start_height <= 13'd2;
      start_size_error <= 1'b0;
    end else begin
      lane0_active <= lane0_active_next;
      column <= column_next;
      base_row <= base_row_next;
      frame_width <= frame_width_next;
      frame_height <= frame_height_next;
      frame_slot <= frame_slot_next;
      next_slot <= next_slot_next;
      tail_left <= tail_left_next;
      deferred <= deferred_next;
      prev_width <= prev_width_next;
      prev_slot <= prev_slot_next;
      flush_needed <= flush_needed_next;
      flush_active <= flush_active_next | flush_start;
      flush_left <= flush_left_loaded;
      flush_column <= flush_column_loaded;
      upper_valid <= upper_valid_next;
      upper_last <= upper_last_next;
      upper_slot <= upper_slot_next;
      idle_count <= idle_count_next;
      advance <= advance_next;
      drop <= drop_next;
      beat_type <= beat_type_next;
      start_width <= start_width_next;
      start_height <= start_height_next;
      start_size_error <= start_size_error_next;
    end
  end

  // form lane 0's record for this beat
  lane_record_t record_now;
  logic [12:0] record_base;
  logic [12:0] record_height;
  logic [10:0] record_width;

  always_comb begin
    record_now = '0;
    record_base = base_row;
    record_height = frame_height;
    record_width = frame_width;
    case (beat_type)
      BEAT_START: begin
        record_now.active = 1'b1;
        record_now.column = 10'd0;
        record_base = 13'd0;
        record_height = start_height;
        record_width = start_width;
        record_now.slot = next_slot;
      end
      BEAT_NORMAL: begin
        record_now.active = 1'b1;
        record_now.column = column;
        record_now.slot = frame_slot;
      end
      default: begin
        record_now.active = 1'b0;
        record_now.column = flush_column[9:0];
        record_now.slot = frame_slot;
      end
    endcase
    record_now.first_row = record_base == 13'd0;
    record_now.first_col = record_now.column == 10'd0;
    record_now.last_col = {1'b0, record_now.column} == record_width - 11'd1;
    for (int lane = 0; lane < L; lane++) begin
      record_now.lane_valid[lane] = record_base + 13'(lane) < record_height;
      record_now.lane_last[lane] = record_base + 13'(lane) == record_height - 13'd1;
    end
  end

  // delay lane 0's record by one beat a lane
  lane_record_t record_delay [L];

  assign record_delay[0] = record_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 1; lane < L; lane++) begin
        record_delay[lane] <= '0;
      end
    end else if (advance) begin
      for (int lane = 1; lane < L; lane++) begin
        record_delay[lane] <= record_delay[lane - 1];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < L; lane++) begin
      lane_pos[lane].valid = advance & record_delay[lane].active & record_delay[lane].lane_valid[lane];
      lane_pos[lane].first_row = record_delay[lane].first_row & (lane == 0);
      lane_pos[lane].last_row = record_delay[lane].lane_last[lane];
      lane_pos[lane].first_col = record_delay[lane].first_col;
      lane_pos[lane].last_col = record_delay[lane].last_col;
      lane_pos[lane].column = record_delay[lane].column;
      lane_pos[lane].slot = record_delay[lane].slot;
    end
  end

  // describe the stripe-row for the row store
  always_comb begin
    stripe_pos.column = record_now.column;
    stripe_pos.first_col = record_now.first_col;
    stripe_pos.last_col = {1'b0, record_now.column} == prev_width - 11'd1;
    stripe_pos.upper_slot = upper_slot;
    stripe_pos.upper_last = upper_last;
    stripe_pos.upper_valid = upper_valid;
    case (beat_type)
      BEAT_START: begin
        stripe_pos.active = advance;
        stripe_pos.last_col = record_now.last_col;
        stripe_pos.upper_valid = deferred;
        stripe_pos.upper_last = 1'b1;
        stripe_pos.upper_slot = prev_slot;
      end
      BEAT_NORMAL: begin
        stripe_pos.active = advance;
        stripe_pos.last_col = record_now.last_col;
      end
      BEAT_FLUSH: begin
        stripe_pos.active = advance & (flush_column < prev_width);
        stripe_pos.upper_valid = deferred;
        stripe_pos.upper_last = 1'b1;
        stripe_pos.upper_slot = prev_slot;
      end
      default: begin
        stripe_pos.active = 1'b0;
      end
    endcase
  end

  // report events
  assign sof_take = advance & (beat_type == BEAT_START);
  assign sof_slot = next_slot;
  assign sof_early = advance & (beat_type == BEAT_NORMAL) & head_sof;
  assign size_error = sof_take & start_size_error;
  assign stray = drop;
  assign busy = (count != 2'd0) | lane0_active | (tail_left != 3'd0) | flush_needed | flush_active;

endmodule
