// Haro-HMU top-level testbench

`timescale 1ns / 1ps

// Back-half gate edges
// Only the project's regression binds the probe that fills these, with +gate_check, because the
// sign-off bench must not reach inside the design.
package haro_hmu_tb_gates;
  bit watch = 1'b0;
  int found [hmu_pkg::LANES] = '{default: 0};
  int edges [hmu_pkg::LANES] = '{default: 0};
endpackage

module haro_hmu_tb;

  localparam int L = hmu_pkg::LANES;

  // case file layout
  localparam int CASE_WORDS = 65536;
  localparam logic [31:0] CASE_MAGIC = 32'h484D_0002;
  localparam int COLUMNS = 1024;
  localparam int TABLE_BASE = 4;
  localparam int FRAMES_BASE = TABLE_BASE + 2 * COLUMNS;
  localparam int HEADER_WORDS = 8;
  localparam int MAX_FRAMES = 16;
  localparam int MAX_JOBS = 16;
  localparam int FLUSH_PROBE_BEAT = 8;

  // register map
  localparam logic [10:0] FRAME_SIZE = 11'h400;
  localparam logic [10:0] SPECULAR = 11'h401;
  localparam logic [10:0] CONFIDENCE = 11'h402;
  localparam logic [10:0] SLOPE = 11'h403;
  localparam logic [10:0] IDLE_LIMIT = 11'h404;
  localparam logic [10:0] STATUS = 11'h405;
  localparam logic [10:0] FRAME_COUNT = 11'h406;
  localparam logic [10:0] ID = 11'h407;
  localparam int REGISTERS = 8;

  // register reset values and writable bits
  localparam logic [31:0] RESET_VALUE [REGISTERS] = '{
    32'h0400_0400, 32'h0000_0010, 32'h0000_8020, 32'h0000_0000,
    32'h0000_0040, 32'h0000_0000, 32'h0000_0000, 32'h484D_0000 | 32'(L)
  };
  localparam logic [31:0] WRITE_MASK [REGISTERS] = '{
    32'h1FFF_07FE, 32'h0000_00FF, 32'h0000_FFFF, 32'h0000_0007,
    32'h0000_FFFF, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000
  };

  // status bits
  localparam int SOF_EARLY = 0;
  localparam int SIZE_ERR = 1;
  localparam int STRAY = 2;
  localparam int BUSY = 8;

  // clocks and resets
  localparam real RESET_NS = 100.0;

  // Run clk_reg slightly slow, so its phase against clk_pix drifts through every offset.
  localparam real REG_PERIOD = 50.037;

  // ports
  logic clk_pix = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_pix_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic pix_in_valid = 1'b0;
  logic pix_in_ready;
  logic pix_in_sof = 1'b0;
  logic [16*L-1:0] pix_in_phase = '0;
  logic [8*L-1:0] pix_in_mod = '0;
  logic [40*L-1:0] pix_in_intensity = '0;
  logic hgt_out_valid;
  logic hgt_out_ready = 1'b0;
  logic hgt_out_sof;
  logic hgt_out_eof;
  logic [L-1:0] hgt_out_lane_valid;
  logic [16*L-1:0] hgt_out_height;
  logic [2*L-1:0] hgt_out_quality;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [10:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  haro_hmu dut (
    .clk_pix            (clk_pix),
    .clk_reg            (clk_reg),
    .rst_pix_n          (rst_pix_n),
    .rst_reg_n          (rst_reg_n),
    .pix_in_valid       (pix_in_valid),
    .pix_in_ready       (pix_in_ready),
    .pix_in_sof         (pix_in_sof),
    .pix_in_phase       (pix_in_phase),
    .pix_in_mod         (pix_in_mod),
    .pix_in_intensity   (pix_in_intensity),
    .hgt_out_valid      (hgt_out_valid),
    .hgt_out_ready      (hgt_out_ready),
    .hgt_out_sof        (hgt_out_sof),
    .hgt_out_eof        (hgt_out_eof),
    .hgt_out_lane_valid (hgt_out_lane_valid),
    .hgt_out_height     (hgt_out_height),
    .hgt_out_quality    (hgt_out_quality),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  bit failed = 1'b0;

  // run settings
  string test_list = "workload";
  string test_name = "workload";
  int only_pair = -1;
  string case_dir = "tests/cases";
  int seed = 1;
  real pix_period = 12.5;
  real reg_offset = 0.0;
  real drive_delay = 1.0;
  int unsigned random_state = 32'h1234_5678;

  // expected pixels, one queue per output lane
  typedef struct packed {
    logic [15:0] frame;
    logic [12:0] row;
    logic [10:0] column;
    logic [15:0] height;
    logic [1:0] quality;
    logic alternate;
    logic [15:0] alternate_height;
    logic [1:0] alternate_quality;
    logic last;
  } expected_t;

  // Ring buffers, because this simulator version misreads arrays of queues of this struct.
  localparam int QUEUE_DEPTH = 16384;
  expected_t lane_queue [L][QUEUE_DEPTH];
  int lane_head [L];
  int lane_count [L];

  // output checker state
  bit judge = 1'b0;
  bit discard_extra = 1'b0;
  bit stall_seen = 1'b0;
  logic [2+19*L-1:0] stalled_beat = '0;
  longint popped = 0;
  int frames_done = 0;
  int next_frame_id = 0;
  int table_choice [int];

  // gate check between frames
  bit gate_check = 1'b0;
  longint gate_window_cycle = 0;
  int gate_windows = 0;

  // reset windows
  realtime hold_free_until = 0.0;
  realtime pix_window_start = -1.0;
  realtime pix_window_end = -1.0;
  realtime ack_low_start = -1.0;
  realtime ack_low_end = -1.0;
  int reset_count = 0;

  // case file contents
  logic [31:0] case_words [CASE_WORDS];
  string case_name = "";
  int frame_count = 0;
  int frame_base [MAX_FRAMES];
  int frame_width [MAX_FRAMES];
  int frame_height [MAX_FRAMES];
  int frame_mod_min [MAX_FRAMES];
  int frame_conf_gain [MAX_FRAMES];
  int frame_trust_min [MAX_FRAMES];
  int frame_slope_shift [MAX_FRAMES];
  int frame_table [MAX_FRAMES];

  // register shadows
  logic [31:0] cal_shadow [COLUMNS];
  bit cal_known [COLUMNS];
  logic [31:0] config_shadow [REGISTERS];
  bit config_known [REGISTERS];
  bit [2:0] status_expect = '0;
  bit [2:0] status_free = '0;

  // register master state
  bit reg_lock = 1'b0;
  bit reg_timed = 1'b1;
  bit reg_aborted = 1'b0;
  realtime reg_ack_time = 0.0;
  int reg_cycles = 0;
  bit reg_launch_now = 1'b0;

  // frame jobs
  int job_count = 0;
  int job_frame [MAX_JOBS];
  int job_gap [MAX_JOBS];
  int job_alternate [MAX_JOBS];
  int job_early_sof [MAX_JOBS];
  int job_beat_limit [MAX_JOBS];
  int job_beat_gap [MAX_JOBS];
  int job_size_override [MAX_JOBS];
  int job_hold_beat [MAX_JOBS];
  bit job_expect [MAX_JOBS];
  bit job_inside_gaps [MAX_JOBS];
  bit job_join [MAX_JOBS];
  bit job_config_ready [MAX_JOBS];
  bit job_sof_done [MAX_JOBS];
  realtime job_sof_time [MAX_JOBS];
  int job_sof_wait [MAX_JOBS];

  // pixel source state
  bit source_abort = 1'b0;
  bit head_active = 1'b0;
  int head_frame = 0;
  int head_beat = 0;
  bit tail_active = 1'b0;
  int tail_frame = 0;
  int tail_beat = 0;
  int valid_percent = 100;
  int ready_percent = 100;
  int last_wait = 0;
  longint pixel_cycle = 0;
  longint offer_cycle = 0;
  longint accept_cycle = 0;
  longint sof_offer_cycle = 0;
  int inside_gap_index = 0;
  realtime source_time = -1.0;
  bit early_sof_sent = 1'b0;

  // output hold
  bit output_held = 1'b0;
  longint output_hold_cycle = 0;

  // Random numbers

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // Failure report

  // Report the first failure only, and stop the calling process, which $finish leaves running.
  task automatic fail(string message);
    if (!failed) begin
      $display("BENCH FAIL %s (test %s, %0.3f ns)", message, test_name, $realtime);
    end
    failed = 1'b1;
    $finish;
    forever begin
      #(1000.0);
    end
  endtask

  // Frame geometry

  function automatic int lane0_beats(int width, int height);
    return ((height + L - 1) / L) * width;
  endfunction

  function automatic int frame_beats(int width, int height);
    return ((height - 1) / L) * width + width + (height - 1) % L;
  endfunction

  function automatic bit lane_pixel(int width, int height, int beat, int lane, output int row,
                                    output int column);
    int position;
    position = beat - lane;
    row = 0;
    column = 0;
    if (position < 0) begin
      return 1'b0;
    end
    row = (position / width) * L + lane;
    column = position % width;
    return row < height;
  endfunction

  function automatic int input_word(int frame, int row, int column);
    return frame_base[frame] + HEADER_WORDS + 2 * (row * frame_width[frame] + column);
  endfunction

  function automatic int expected_word(int frame, int row, int column);
    int width;
    width = frame_width[frame];
    return frame_base[frame] + HEADER_WORDS + 2 * width * frame_height[frame] + row * width + column;
  endfunction

  function automatic logic [31:0] table_word(int table_index, int column);
    return case_words[TABLE_BASE + table_index * COLUMNS + column];
  endfunction

  // Case file reader

  task automatic load_case(string name);
    string path;
    int position;
    int width;
    int height;

    // refuse to overwrite frames still in the input
    if (head_active || tail_active) begin
      fail($sformatf("bench: %s loaded while a frame is still being sent", name));
    end

    // read the file
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_words[i] = '0;
    end
    path = {case_dir, "/", name, ".hex"};
    $readmemh(path, case_words);
    case_name = name;
    $display("case %s", path);

    // check the header
    if (case_words[0] !== CASE_MAGIC) begin
      fail($sformatf("%s: magic word %h, not %h (missing or unreadable file)", path,
                     case_words[0], CASE_MAGIC));
    end
    frame_count = int'(case_words[1]);
    if (frame_count < 1 || frame_count > MAX_FRAMES || case_words[3] != 0) begin
      fail($sformatf("%s: bad header, %0d frames", path, frame_count));
    end

    // index the frames
    position = FRAMES_BASE;
    for (int f = 0; f < frame_count; f++) begin
      width = int'(case_words[position]);
      height = int'(case_words[position + 1]);
      if (width < 64 || width > 1024 || width % 2 != 0 || height < 2 || height > 4096) begin
        fail($sformatf("%s: frame %0d has size %0d x %0d", path, f, width, height));
      end
      if (case_words[position + 5] > 7 || case_words[position + 6] > 1) begin
        fail($sformatf("%s: frame %0d has a bad header", path, f));
      end
      frame_base[f] = position;
      frame_width[f] = width;
      frame_height[f] = height;
      frame_mod_min[f] = int'(case_words[position + 2] & 32'hFF);
      frame_conf_gain[f] = int'(case_words[position + 3] & 32'hFF);
      frame_trust_min[f] = int'(case_words[position + 4] & 32'hFF);
      frame_slope_shift[f] = int'(case_words[position + 5]);
      frame_table[f] = int'(case_words[position + 6]);
      position += HEADER_WORDS + 3 * width * height;
    end
    if (position != int'(case_words[2]) || position > CASE_WORDS) begin
      fail($sformatf("%s: frames end at word %0d, header says %0d", path, position,
                     case_words[2]));
    end
  endtask

  // Clocks

  task automatic run_pixel_clock();
    forever begin
      #(pix_period / 2.0);
      clk_pix = ~clk_pix;
    end
  endtask

  task automatic run_register_clock();
    #(reg_offset);
    forever begin
      #(REG_PERIOD / 2.0);
      clk_reg = ~clk_reg;
    end
  endtask

  task automatic to_pixel_drive_point();
    @(posedge clk_pix);
    #(drive_delay);
  endtask

  // Watchdog

  task automatic run_watchdog(realtime limit);
    #(limit);
    fail($sformatf("watchdog: run not finished after %0.0f ns", limit));
  endtask

  // Output ready source

  task automatic drive_output_ready();
    int stall = 0;
    forever begin
      to_pixel_drive_point();
      if (output_held) begin
        hgt_out_ready = 1'b0;
      end else if (ready_percent >= 100) begin
        hgt_out_ready = 1'b1;
      end else if (stall > 0) begin
        stall--;
        hgt_out_ready = 1'b0;
      end else if (random_below(1000) < 4) begin
        stall = 20 + random_below(200);
        hgt_out_ready = 1'b0;
      end else begin
        hgt_out_ready = random_below(100) < ready_percent;
      end
    end
  endtask

  // Hold hgt_out_ready low from this drive point until released, whatever ready_percent says.
  // A release takes effect at the next drive point, so that ready never changes under the checker.
  task automatic hold_output(bit held);
    output_held = held;
    if (held) begin
      hgt_out_ready = 1'b0;
      output_hold_cycle = pixel_cycle;
    end
  endtask

  // Output checker

  function automatic logic [2+19*L-1:0] output_beat();
    return {hgt_out_sof, hgt_out_eof, hgt_out_lane_valid, hgt_out_height, hgt_out_quality};
  endfunction

  task automatic check_output_beat();
    expected_t entry;
    int row [L];
    int column [L];
    int frame [L];
    bit expect_sof;
    bit expect_eof;
    logic [15:0] height;
    logic [1:0] quality;
    bit main_match;
    bit alternate_match;
    int key;
    string beat_text;

    expect_sof = 1'b0;
    expect_eof = 1'b0;
    if (hgt_out_lane_valid == '0) begin
      fail("output beat with no lane valid");
    end

    // pop and compare every lane
    for (int k = 0; k < L; k++) begin
      row[k] = -1;
      column[k] = -1;
      frame[k] = -1;
      if (hgt_out_lane_valid[k]) begin
        height = hgt_out_height[16*k +: 16];
        quality = hgt_out_quality[2*k +: 2];
        if (lane_count[k] == 0) begin
          if (!discard_extra) begin
            fail($sformatf("extra pixel: lane %0d got height %0d quality %0d", k, height,
                           quality));
          end
        end else begin
          entry = lane_queue[k][lane_head[k]];
          lane_head[k] = (lane_head[k] + 1) % QUEUE_DEPTH;
          lane_count[k]--;
          popped++;
          main_match = height == entry.height && quality == entry.quality;
          alternate_match = entry.alternate && height == entry.alternate_height
                            && quality == entry.alternate_quality;
          if (!main_match && !alternate_match) begin
            fail($sformatf("mismatch: lane %0d frame %0d row %0d column %0d expected %0d/%0d, got %0d/%0d",
                           k, entry.frame, entry.row, entry.column, entry.height, entry.quality,
                           height, quality));
          end

          // record which table a column used in its stripe-row
          if (entry.alternate && main_match != alternate_match) begin
            key = (int'(entry.row) / L) * COLUMNS + int'(entry.column);
            if (table_choice.exists(key) && table_choice[key] != int'(alternate_match)) begin
              fail($sformatf("lanes of stripe-row %0d disagree on the calibration of column %0d",
                             int'(entry.row) / L, entry.column));
            end
            table_choice[key] = int'(alternate_match);
          end
          row[k] = int'(entry.row);
          column[k] = int'(entry.column);
          frame[k] = int'(entry.frame);
          expect_sof |= entry.row == 0 && entry.column == 0;
          expect_eof |= entry.last;
        end
      end
    end

    // check the frame marks
    beat_text = "";
    for (int k = 0; k < L; k++) begin
      if (row[k] >= 0) begin
        beat_text = {beat_text, $sformatf(" lane %0d frame %0d row %0d column %0d;", k, frame[k],
                                          row[k], column[k])};
      end
    end
    if (hgt_out_sof !== expect_sof && (!discard_extra || expect_sof)) begin
      fail($sformatf("hgt_out_sof is %b, expected %b in a beat with%s", hgt_out_sof, expect_sof,
                     beat_text));
    end
    if (hgt_out_eof !== expect_eof && (!discard_extra || expect_eof)) begin
      fail($sformatf("hgt_out_eof is %b, expected %b in a beat with%s", hgt_out_eof, expect_eof,
                     beat_text));
    end
    if (expect_eof) begin
      frames_done++;
      if (gate_check && queued_pixels() == 0 && !discard_extra && pix_in_valid !== 1'b1) begin
        open_gate_window();
      end
    end

    // check the lane skew
    for (int k = 1; k < L; k++) begin
      if (row[k] >= 0 && row[k - 1] >= 0 && frame[k] == frame[k - 1]
          && row[k] == row[k - 1] + 1 && column[k] != column[k - 1] - 1) begin
        fail($sformatf("skew: lane %0d carries row %0d column %0d beside row %0d column %0d",
                       k, row[k], column[k], row[k - 1], column[k - 1]));
      end
    end
  endtask

  // Clock gates between frames

  // A back half's gate opens only while a pixel is in that back half or at its input, and between
  // frames only the input stage, the configuration and the register port are clocked. So once a
  // frame's last pixel has left and no other frame has been sent, no back half sees a clock edge
  // until the next beat is offered, though the flush may still advance the pipeline.
  task automatic open_gate_window();
    for (int k = 0; k < L; k++) begin
      if (haro_hmu_tb_gates::found[k] != 1) begin
        fail($sformatf("bench: %0d clock gates found for the back half of lane %0d",
                       haro_hmu_tb_gates::found[k], k));
      end
      haro_hmu_tb_gates::edges[k] = 0;
    end
    gate_window_cycle = pixel_cycle;
    haro_hmu_tb_gates::watch = 1'b1;
  endtask

  task automatic check_gate_window();
    for (int k = 0; k < L; k++) begin
      if (haro_hmu_tb_gates::edges[k] != 0) begin
        fail($sformatf("back half of lane %0d clocked %0d times in the %0d cycles after the last pixel left",
                       k, haro_hmu_tb_gates::edges[k], pixel_cycle - gate_window_cycle));
      end
    end
  endtask

  task automatic close_gate_window();
    if (haro_hmu_tb_gates::watch) begin
      haro_hmu_tb_gates::watch = 1'b0;
      gate_windows++;
      $display("back halves unclocked for %0d cycles after the last pixel",
               pixel_cycle - gate_window_cycle);
    end
  endtask

  // Sample between rising edges, where every output is settled.
  always @(negedge clk_pix) begin
    pixel_cycle++;
    if (haro_hmu_tb_gates::watch) begin
      check_gate_window();
    end
    if (judge) begin

      // check the reset window
      if ($realtime >= pix_window_start && $realtime <= pix_window_end) begin
        if (pix_in_ready !== 1'b0 || hgt_out_valid !== 1'b0) begin
          fail($sformatf("pix_in_ready %b hgt_out_valid %b while the pixel domain is in reset",
                         pix_in_ready, hgt_out_valid));
        end
      end

      // check the stall rule
      if (stall_seen && $realtime > hold_free_until) begin
        if (hgt_out_valid !== 1'b1 || output_beat() !== stalled_beat) begin
          fail("output beat changed while hgt_out_valid was high and hgt_out_ready low");
        end
      end
      stall_seen = hgt_out_valid === 1'b1 && hgt_out_ready === 1'b0;
      stalled_beat = output_beat();

      // check a transferred beat
      if (hgt_out_valid === 1'b1 && hgt_out_ready === 1'b1) begin
        check_output_beat();
      end
    end
  end

  // Check the acknowledge around resets
  always @(negedge clk_reg) begin
    if (judge && $realtime >= ack_low_start && $realtime <= ack_low_end && reg_ack !== 1'b0) begin
      fail("reg_ack high while its reset is in force");
    end
  end

  // Expected results

  task automatic push_expected(int lane, expected_t entry);
    if (lane_count[lane] >= QUEUE_DEPTH) begin
      fail("bench: expected pixel queue full");
    end
    lane_queue[lane][(lane_head[lane] + lane_count[lane]) % QUEUE_DEPTH] = entry;
    lane_count[lane]++;
  endtask

  task automatic expect_frame(int job);
    expected_t entry;
    int frame;
    int alternate;
    logic [31:0] word;

    frame = job_frame[job];
    alternate = job_alternate[job];
    $display("frame %0d: %s frame %0d, %0d x %0d", next_frame_id, case_name, frame,
             frame_width[frame], frame_height[frame]);
    for (int r = 0; r < frame_height[frame]; r++) begin
      for (int c = 0; c < frame_width[frame]; c++) begin
        word = case_words[expected_word(frame, r, c)];
        entry.frame = 16'(next_frame_id);
        entry.row = 13'(r);
        entry.column = 11'(c);
        entry.height = word[15:0];
        entry.quality = word[17:16];
        entry.alternate = alternate >= 0;
        entry.alternate_height = '0;
        entry.alternate_quality = '0;
        if (alternate >= 0) begin
          word = case_words[expected_word(alternate, r, c)];
          entry.alternate_height = word[15:0];
          entry.alternate_quality = word[17:16];
        end
        entry.last = r == frame_height[frame] - 1 && c == frame_width[frame] - 1;
        push_expected((r + 1) % L, entry);
      end
    end
    next_frame_id++;
  endtask

  function automatic int queued_pixels();
    int total;
    total = 0;
    for (int k = 0; k < L; k++) begin
      total += lane_count[k];
    end
    return total;
  endfunction

  task automatic check_table_order();
    int stripe;
    int old_count;
    int new_count;
    bit seen [COLUMNS];

    // a column that has switched to the new table never goes back
    for (int c = 0; c < COLUMNS; c++) begin
      seen[c] = 1'b0;
    end
    old_count = 0;
    new_count = 0;
    foreach (table_choice[key]) begin
      if (table_choice[key] == 1) begin
        new_count++;
      end else begin
        old_count++;
      end
    end
    if (table_choice.size() > 0) begin
      $display("calibration switch: %0d column stripe-rows on the old table, %0d on the new",
               old_count, new_count);
    end
    foreach (table_choice[key]) begin
      stripe = key / COLUMNS;
      if (table_choice[key] == 1) begin
        seen[key % COLUMNS] = 1'b1;
      end else if (seen[key % COLUMNS]) begin
        fail($sformatf("column %0d went back to the old calibration in stripe-row %0d",
                       key % COLUMNS, stripe));
      end
    end
    table_choice.delete();
  endtask

  // Register port master

  task automatic lock_register_port();
    while (reg_lock) begin
      @(posedge clk_reg);
    end
    reg_lock = 1'b1;
  endtask

  task automatic reg_access(bit write, logic [10:0] address, logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    int reset_mark;

    lock_register_port();
    reset_mark = reset_count;
    reg_aborted = 1'b0;
    read_data = '0;

    // raise the request, in this cycle if asked
    if (!reg_launch_now) begin
      @(posedge clk_reg);
    end
    reg_launch_now = 1'b0;
    #(drive_delay);
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : random_word();
    reg_req = 1'b1;

    // wait for the acknowledge, or give up on a register port reset
    cycles = 0;
    forever begin
      @(negedge clk_reg);
      cycles++;
      if (rst_reg_n !== 1'b1) begin
        reg_aborted = 1'b1;
        break;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
      if (cycles > 80) begin
        fail($sformatf("no reg_ack for access to %h", address));
      end
    end
    reg_ack_time = $realtime;
    reg_cycles = cycles - 1;
    read_data = reg_rdata;
    // count edges from the one launching reg_req to the one launching reg_ack
    if (!reg_aborted && reg_timed && reset_mark == reset_count && cycles - 1 > 8) begin
      fail($sformatf("access to %h took %0d clk_reg cycles", address, cycles - 1));
    end

    // drop the request and scramble the fields
    @(posedge clk_reg);
    #(drive_delay);
    reg_req = 1'b0;
    reg_we = random_word() % 2 == 1;
    reg_addr = 11'(random_word());
    reg_wdata = random_word();

    // wait for the acknowledge to fall
    cycles = 0;
    while (!reg_aborted) begin
      @(negedge clk_reg);
      if (reg_ack !== 1'b1) begin
        break;
      end
      if (!write && reg_rdata !== read_data) begin
        fail($sformatf("reg_rdata of %h changed while reg_ack was high", address));
      end
      cycles++;
      if (cycles > 80) begin
        fail($sformatf("reg_ack of %h stayed high", address));
      end
    end
    reg_lock = 1'b0;
  endtask

  function automatic int index_of(logic [10:0] address);
    return int'(address) - int'(FRAME_SIZE);
  endfunction

  task automatic reg_write(logic [10:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
    if (address >= FRAME_SIZE && address <= ID) begin
      config_shadow[index_of(address)] = data & WRITE_MASK[index_of(address)];
      config_known[index_of(address)] = 1'b1;
    end else if (address < 11'(COLUMNS)) begin
      cal_shadow[address[9:0]] = data;
      cal_known[address[9:0]] = 1'b1;
    end
  endtask

  task automatic reg_read(logic [10:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_expect(logic [10:0] address, logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) begin
      fail($sformatf("register %h reads %h, expected %h", address, data, value));
    end
  endtask

  // Configuration and calibration

  function automatic logic [31:0] frame_config(int frame, int index);
    case (index)
      0: return (32'(frame_height[frame]) << 16) | 32'(frame_width[frame]);
      1: return 32'(frame_mod_min[frame]);
      2: return (32'(frame_trust_min[frame]) << 8) | 32'(frame_conf_gain[frame]);
      3: return 32'(frame_slope_shift[frame]);
      default: return '0;
    endcase
  endfunction

  task automatic write_config(int job);
    logic [31:0] value;
    for (int index = 0; index < 4; index++) begin
      value = frame_config(job_frame[job], index);
      if (index == 0 && job_size_override[job] >= 0) begin
        value = 32'(job_size_override[job]);
      end
      if (!config_known[index] || config_shadow[index] != value) begin
        reg_write(FRAME_SIZE + 11'(index), value);
      end
    end
  endtask

  function automatic int calibration_changes(int table_index, int width);
    int changes;
    changes = 0;
    for (int c = 0; c < width; c++) begin
      if (!cal_known[c] || cal_shadow[c] != table_word(table_index, c)) begin
        changes++;
      end
    end
    return changes;
  endfunction

  task automatic write_calibration(int table_index, int width);
    for (int c = 0; c < width; c++) begin
      if (!cal_known[c] || cal_shadow[c] != table_word(table_index, c)) begin
        reg_write(11'(c), table_word(table_index, c));
      end
    end
  endtask

  task automatic reset_shadows();
    for (int index = 0; index < REGISTERS; index++) begin
      config_shadow[index] = RESET_VALUE[index];
      config_known[index] = 1'b1;
    end
  endtask

  // Pixel source

  task automatic source_step();
    to_pixel_drive_point();
    source_time = $realtime;
  endtask

  task automatic align_source();
    if ($realtime != source_time) begin
      source_step();
    end
  endtask

  task automatic drive_idle();
    pix_in_valid = 1'b0;
    pix_in_sof = random_word() % 2 == 1;
    for (int k = 0; k < L; k++) begin
      pix_in_phase[16*k +: 16] = 16'(random_word());
      pix_in_mod[8*k +: 8] = 8'(random_word());
      pix_in_intensity[40*k +: 40] = {8'(random_word()), random_word()};
    end
  endtask

  task automatic idle_cycles(int count);
    for (int i = 0; i < count && !source_abort; i++) begin
      drive_idle();
      source_step();
    end
  endtask

  task automatic drive_pixel(int lane, int frame, int row, int column);
    logic [31:0] low;
    logic [31:0] high;
    low = case_words[input_word(frame, row, column)];
    high = case_words[input_word(frame, row, column) + 1];
    pix_in_phase[16*lane +: 16] = high[31:16];
    pix_in_mod[8*lane +: 8] = high[15:8];
    pix_in_intensity[40*lane +: 40] = {high[7:0], low};
  endtask

  task automatic compose_beat(bit sof);
    int row;
    int column;
    drive_idle();
    pix_in_sof = sof;
    for (int k = 0; k < L; k++) begin
      if (head_active && lane_pixel(frame_width[head_frame], frame_height[head_frame], head_beat,
                                    k, row, column)) begin
        drive_pixel(k, head_frame, row, column);
      end else if (tail_active && lane_pixel(frame_width[tail_frame], frame_height[tail_frame],
                                             tail_beat, k, row, column)) begin
        drive_pixel(k, tail_frame, row, column);
      end
    end
  endtask

  // Offer the composed beat until it is taken. Starts and ends at a drive point.
  task automatic send_beat(bit sof, int gap_limit);
    logic [16*L-1:0] phase;
    logic [8*L-1:0] modulation;
    logic [40*L-1:0] intensity;
    int gap;

    // hold back the beat for a while
    align_source();
    gap = 0;
    if (gap_limit > 0) begin
      gap = random_below(gap_limit + 1);
    end else if (valid_percent < 100) begin
      while (random_below(100) >= valid_percent && gap < 40) begin
        gap++;
      end
      if (random_below(1000) < 3) begin
        gap += 50 + random_below(300);
      end
    end
    compose_beat(sof);
    phase = pix_in_phase;
    modulation = pix_in_mod;
    intensity = pix_in_intensity;
    idle_cycles(gap);

    // offer it, now and then withdrawing it for a cycle
    close_gate_window();
    last_wait = 0;
    offer_cycle = pixel_cycle;
    forever begin
      pix_in_valid = 1'b1;
      pix_in_sof = sof;
      pix_in_phase = phase;
      pix_in_mod = modulation;
      pix_in_intensity = intensity;
      @(negedge clk_pix);
      if (source_abort) begin
        drive_idle();
        return;
      end
      if (pix_in_ready === 1'b1) begin
        break;
      end
      last_wait++;
      if (last_wait > 20000) begin
        fail("pix_in_ready stayed low for 20000 cycles");
      end
      source_step();
      if (valid_percent < 100 && random_below(8) == 0) begin
        drive_idle();
        source_step();
        last_wait++;
      end
    end
    accept_cycle = pixel_cycle;
    source_step();
    drive_idle();

    // advance the frames in the input
    head_beat++;
    tail_beat++;
    if (tail_active && tail_beat >= frame_beats(frame_width[tail_frame],
                                                frame_height[tail_frame])) begin
      tail_active = 1'b0;
    end
  endtask

  task automatic send_tail();
    while (head_active && !source_abort
           && head_beat < frame_beats(frame_width[head_frame], frame_height[head_frame])) begin
      send_beat(1'b0, 0);
    end
    head_active = 1'b0;
  endtask

  task automatic send_stray(int count);
    align_source();
    for (int i = 0; i < count && !source_abort; i++) begin
      compose_beat(1'b0);
      send_beat(1'b0, 0);
    end
  endtask

  task automatic stream_frame(int job);
    int frame;
    int beats;
    int gap;
    bit sof;
    int inside_gap [4] = '{1, 2, 3, 60};

    // the previous frame's tail now shares beats with this one
    if (head_active) begin
      tail_frame = head_frame;
      tail_beat = head_beat;
      tail_active = head_beat < frame_beats(frame_width[head_frame], frame_height[head_frame]);
    end
    frame = job_frame[job];
    head_frame = frame;
    head_beat = 0;
    head_active = 1'b1;
    beats = lane0_beats(frame_width[frame], frame_height[frame]);
    if (job_beat_limit[job] >= 0 && job_beat_limit[job] < beats) begin
      beats = job_beat_limit[job];
    end

    // send lane 0's pixels
    for (int b = 0; b < beats && !source_abort; b++) begin
      if (job_inside_gaps[job] && b % 23 == 9) begin
        gap = inside_gap[inside_gap_index % 4];
        inside_gap_index++;
        idle_cycles(gap);
      end

      // hold the output from the marked beat
      if (b == job_hold_beat[job]) begin
        hold_output(1'b1);
      end

      sof = b == 0 || b == job_early_sof[job];
      early_sof_sent |= b > 0 && sof;
      send_beat(sof, job_beat_gap[job]);
      if (b == 0 && !source_abort) begin
        job_sof_time[job] = $realtime - drive_delay;
        job_sof_done[job] = 1'b1;
        sof_offer_cycle = offer_cycle;
      end

      // The input skid register may take the first beats before the flush holds the rest.
      if (b == FLUSH_PROBE_BEAT) begin
        job_sof_wait[job] = int'(accept_cycle - sof_offer_cycle) - FLUSH_PROBE_BEAT;
      end
    end
  endtask

  task automatic finish_input();
    send_tail();
    drive_idle();
  endtask

  // Frame jobs

  task automatic clear_jobs();
    job_count = 0;
  endtask

  task automatic add_job(int frame, int gap);
    if (job_count >= MAX_JOBS || frame >= frame_count) begin
      fail($sformatf("bench: bad job for frame %0d", frame));
    end
    job_frame[job_count] = frame;
    job_gap[job_count] = gap;
    job_alternate[job_count] = -1;
    job_early_sof[job_count] = -1;
    job_beat_limit[job_count] = -1;
    job_beat_gap[job_count] = 0;
    job_size_override[job_count] = -1;
    job_hold_beat[job_count] = -1;
    job_expect[job_count] = 1'b1;
    job_inside_gaps[job_count] = 1'b0;
    job_join[job_count] = 1'b0;
    job_config_ready[job_count] = 1'b0;
    job_sof_done[job_count] = 1'b0;
    job_sof_wait[job_count] = 0;
    job_count++;
  endtask

  task automatic source_process();
    int frame;
    bit new_width;
    align_source();
    for (int i = 0; i < job_count && !source_abort; i++) begin
      frame = job_frame[i];

      // end the previous frame when a gap or a new width asks for it
      new_width = head_active && frame_width[frame] != frame_width[head_frame];
      if (head_active && !job_join[i] && (job_gap[i] >= 0 || new_width)) begin
        send_tail();
        idle_cycles(job_gap[i] > 0 ? job_gap[i] : 0);
      end

      // wait for the frame's configuration
      while (!job_config_ready[i] && !source_abort) begin
        idle_cycles(1);
      end
      if (job_expect[i] && !source_abort) begin
        expect_frame(i);
      end

      // an unchecked frame's pixels follow the checked ones in every lane
      if (!job_expect[i]) begin
        discard_extra = 1'b1;
      end
      stream_frame(i);
    end
    drive_idle();
  endtask

  task automatic configuration_process();
    int frame;
    for (int i = 0; i < job_count; i++) begin
      frame = job_frame[i];
      if (i > 0) begin
        wait (job_sof_done[i - 1] || source_abort);
      end
      if (source_abort) begin
        break;
      end

      // switch the calibration table while the previous frame accepts either
      if (calibration_changes(frame_table[frame], frame_width[frame]) > 0) begin
        if (i == 0 || job_alternate[i - 1] < 0) begin
          fail("bench: calibration change without a drained pipeline");
        end
        write_calibration(frame_table[frame], frame_width[frame]);
      end
      write_config(i);
      job_config_ready[i] = 1'b1;
    end
  endtask

  task automatic run_jobs();
    fork
      source_process();
      configuration_process();
    join
  endtask

  // Drain and final checks

  task automatic wait_output_empty();
    longint mark;
    int quiet;
    int lane;
    lane = 0;
    mark = popped;
    quiet = 0;
    while (queued_pixels() > 0) begin
      @(negedge clk_pix);
      if (popped != mark) begin
        mark = popped;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (quiet > 20000) begin
        for (int k = L - 1; k >= 0; k--) begin
          if (lane_count[k] > 0) begin
            lane = k;
          end
        end
        fail($sformatf("%0d expected pixels never came out (lane %0d next: row %0d column %0d)",
                       queued_pixels(), lane, lane_queue[lane][lane_head[lane]].row,
                       lane_queue[lane][lane_head[lane]].column));
      end
    end
  endtask

  task automatic wait_not_busy();
    logic [31:0] data;
    for (int i = 0; i < 200; i++) begin
      reg_read(STATUS, data);
      if (!data[BUSY]) begin
        return;
      end
    end
    fail("STATUS.BUSY stayed set after the last pixel");
  endtask

  task automatic check_status();
    logic [31:0] data;
    reg_read(STATUS, data);
    if ((data[2:0] & ~status_free) != (status_expect & ~status_free)) begin
      fail($sformatf("STATUS reads %h, expected flags %b", data, status_expect));
    end
    if ((data & ~32'h0000_0107) != 0) begin
      fail($sformatf("STATUS reads %h, unused bits set", data));
    end
    reg_expect(FRAME_COUNT, 32'(frames_done & 16'hFFFF));
  endtask

  task automatic drain();
    finish_input();
    wait_output_empty();
    wait_not_busy();
    check_status();
    check_table_order();
  endtask

  task automatic clear_status(bit [2:0] bits);
    reg_write(STATUS, 32'(bits));
    status_expect &= ~bits;
    status_free &= ~bits;
  endtask

  // Play a case file's frames with the given gap between frames
  task automatic play_case(string name, int gap);
    int width;
    finish_input();
    load_case(name);
    width = 0;
    for (int f = 0; f < frame_count; f++) begin
      width = frame_width[f] > width ? frame_width[f] : width;
    end
    if (calibration_changes(frame_table[0], width) > 0) begin
      drain();
      write_calibration(frame_table[0], width);
    end
    clear_jobs();
    for (int f = 0; f < frame_count; f++) begin
      add_job(f, gap);
    end
  endtask

  // Resets

  // Pulse the resets for their minimum length. Returns once the pixel domain must be in reset.
  task automatic pulse_resets(bit pixel, bit register);
    realtime fall;
    realtime act;
    close_gate_window();
    fall = $realtime;
    act = 2.0 * REG_PERIOD + 4.0 * pix_period;
    reset_count++;
    if (pixel) begin
      source_abort = 1'b1;
      hold_free_until = fall + RESET_NS + 100.0 + 6.0 * pix_period;
      pix_window_start = fall + act;
      pix_window_end = fall + RESET_NS + REG_PERIOD + 2.0 * pix_period;
      ack_low_start = fall + 3.0 * REG_PERIOD;
      ack_low_end = fall + RESET_NS + 2.0 * REG_PERIOD;
      rst_pix_n = 1'b0;
    end
    if (register) begin
      ack_low_start = fall;
      ack_low_end = fall + RESET_NS + 2.0 * REG_PERIOD;
      rst_reg_n = 1'b0;
    end

    // reg_ack falls at once with the register port reset
    if (register) begin
      #0.1;
      if (reg_ack !== 1'b0) begin
        fail("reg_ack still high after rst_reg_n fell");
      end
      #(RESET_NS - 0.1);
    end else begin
      #(RESET_NS);
    end
    rst_pix_n = 1'b1;
    rst_reg_n = 1'b1;

    // forget what the pixel domain lost
    if (pixel) begin
      #(act - RESET_NS);
      for (int k = 0; k < L; k++) begin
        lane_count[k] = 0;
      end
      table_choice.delete();
      discard_extra = 1'b0;
      frames_done = 0;
      status_expect = '0;
      status_free = '0;
      head_active = 1'b0;
      tail_active = 1'b0;
      reset_shadows();
    end
  endtask

  task automatic initial_reset();
    reset_shadows();
    for (int k = 0; k < L; k++) begin
      lane_head[k] = 0;
      lane_count[k] = 0;
    end
    for (int c = 0; c < COLUMNS; c++) begin
      cal_known[c] = 1'b0;
      cal_shadow[c] = '0;
    end
    rst_pix_n = 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_NS);
    rst_pix_n = 1'b1;
    rst_reg_n = 1'b1;

    // judge from the time the reset has acted
    #(2.0 * REG_PERIOD + 4.0 * pix_period - RESET_NS);
    judge = 1'b1;
    #(100.0 + 4.0 * pix_period);
    source_abort = 1'b0;
  endtask

  task automatic wait_pixel_domain();
    #(RESET_NS + 100.0 + 8.0 * pix_period);
    source_abort = 1'b0;
  endtask

  // Tests

  task automatic test_workload();
    realtime span;
    real rate;
    real bound;
    int pixels;
    int width;
    int height;
    realtime idle_start;

    play_case("workload", -1);
    width = frame_width[0];
    height = frame_height[0];
    run_jobs();

    // throughput from the first to the last accepted pix_in_sof
    pixels = 0;
    for (int i = 0; i < job_count - 1; i++) begin
      pixels += frame_width[job_frame[i]] * frame_height[job_frame[i]];
    end
    span = job_sof_time[job_count - 1] - job_sof_time[0];
    rate = real'(pixels) * 1000.0 / span;
    $display("FIGURE mpixel_per_s %0.1f", rate);
    $display("FIGURE load_start_ns %0.1f", job_sof_time[1]);
    $display("FIGURE load_end_ns %0.1f", job_sof_time[job_count - 1]);

    // A lane count that does not divide H leaves lanes empty in the last stripe-row.
    bound = 320.0 * L / 4.0 * 12.5 / pix_period;
    if (height % L != 0) begin
      bound = real'(height) * 1000.0 / (real'((height + L - 1) / L) * pix_period);
    end
    if (rate < bound * 0.9999) begin
      fail($sformatf("throughput %0.1f Mpixel/s is below %0.1f", rate, bound));
    end

    // leave the input idle through the flush and a quiet window
    drain();
    idle_start = $realtime;
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    #2500.0;
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (popped == 0 || queued_pixels() != 0) begin
      fail("workload produced no output");
    end
    check_status();
  endtask

  task automatic test_gaps();
    int gaps [5];

    // flush after a short idle time
    reg_write(IDLE_LIMIT, 20);
    gaps = '{1, 2, 19, 35, 400};

    // frames before, during and after the idle flush, gaps inside frames
    play_case("gaps", -1);
    clear_jobs();
    for (int i = 0; i < 6; i++) begin
      add_job(i % frame_count, i == 0 ? 0 : gaps[i - 1]);
      job_inside_gaps[i] = i % 2 == 0;
    end
    add_job(0, -1);
    add_job(1, -1);
    job_inside_gaps[7] = 1'b1;
    run_jobs();
    drain();

    // a long gap inside a frame never starts a flush
    clear_jobs();
    add_job(2, 0);
    job_beat_gap[0] = 3;
    add_job(0, 200);
    job_inside_gaps[1] = 1'b1;
    run_jobs();
    drain();
  endtask

  // Follow the offered beats until one has waited and then been taken. Returns the cycles in which
  // the first beat and that beat were taken, and how many beats were taken before the wait.
  task automatic watch_input_wait(output longint first_taken, output longint resumed,
                                  output int early_taken);
    bit waited;
    first_taken = -1;
    resumed = -1;
    early_taken = 0;
    waited = 1'b0;
    for (int cycle = 0; resumed < 0; cycle++) begin
      @(negedge clk_pix);
      if (pix_in_valid === 1'b1 && pix_in_ready === 1'b1) begin
        if (first_taken < 0) begin
          first_taken = pixel_cycle;
        end
        if (waited) begin
          resumed = pixel_cycle;
        end else begin
          early_taken++;
        end
      end else if (pix_in_valid === 1'b1) begin
        waited = 1'b1;
      end
      if (cycle > 2000) begin
        fail("bench: no offered beat waited behind the flush");
      end
    end
  endtask

  // Read STATUS from the next clk_reg edge, and return the clk_pix cycle of the request
  task automatic read_status_now(output longint request, output logic [31:0] data);
    @(posedge clk_reg);
    request = pixel_cycle;
    reg_launch_now = 1'b1;
    reg_read(STATUS, data);
  endtask

  task automatic test_busy_flush();
    localparam int IDLE = 30;
    localparam int OFFER_DELAY = 10;
    localparam int FIRST_OFFSET = 85;
    localparam int OFFSETS = 18;
    localparam int ROUNDS = 5;
    int base;
    int offset;
    int early_taken;
    int held_reads;
    int clear_reads;
    int earliest;
    int latest;
    longint tail_cycle;
    longint request;
    longint first_taken;
    longint resumed;
    logic [31:0] data;
    string first_clear;

    // load this lane count's frames
    ready_percent = 100;
    valid_percent = 100;
    reg_write(IDLE_LIMIT, IDLE);
    play_case("busy_flush", -1);
    base = 2 * (L - 3);
    if (frame_count != 6 || frame_height[base] != L || frame_height[base + 1] != L
        || frame_width[base] != frame_width[base + 1]) begin
      fail("bench: busy_flush.hex does not hold two W x L frames for this lane count");
    end
    clear_jobs();
    add_job(base, -1);
    write_config(0);

    // read BUSY after an idle start
    for (int i = 0; i < 8; i++) begin
      clear_jobs();
      add_job(base + i % 2, -1);
      expect_frame(0);
      fork
        begin
          idle_cycles(i % 4);
          stream_frame(0);
        end
        begin
          wait (job_sof_done[0]);
          first_taken = accept_cycle;
          read_status_now(request, data);
          $display("idle block: STATUS %h requested %0d cycles after the first beat was taken", data,
                   request - first_taken);
          if (!data[BUSY]) begin
            fail($sformatf("STATUS reads %h, requested %0d cycles after an idle block took a beat",
                           data, request - first_taken));
          end
        end
      join
      drain();
    end

    // Leave the input idle after each frame so that a flush runs for its deferred row, offer the
    // next frame during the flush, and read STATUS at an offset swept across the flush's end. The
    // offsets repeat in each round with clk_reg at another phase. The flush or a taken beat keeps
    // the block busy for every read.
    held_reads = 0;
    clear_reads = 0;
    earliest = 1000;
    latest = -1000;
    first_clear = "";
    clear_jobs();
    add_job(base, -1);
    expect_frame(0);
    stream_frame(0);
    for (int i = 0; i < ROUNDS * OFFSETS; i++) begin
      offset = FIRST_OFFSET + i % OFFSETS;

      // idle into the flush
      send_tail();
      tail_cycle = accept_cycle;
      idle_cycles(IDLE + OFFER_DELAY - 1);

      // read STATUS near the flush's end
      clear_jobs();
      add_job(base + (i + 1) % 2, -1);
      expect_frame(0);
      fork
        stream_frame(0);
        watch_input_wait(first_taken, resumed, early_taken);
        begin
          wait (pixel_cycle >= tail_cycle + IDLE + offset);
          read_status_now(request, data);
        end
      join

      // judge the read
      $display("flush %0d: STATUS %h, request %0d cycles after idle and %0d from resuming, %0d early beats",
               i, data, request - tail_cycle, request - resumed, early_taken);
      if (request >= first_taken && request < resumed) begin
        held_reads++;
      end
      if (!data[BUSY]) begin
        clear_reads++;
        if (first_clear == "") begin
          first_clear = $sformatf("flush %0d, %0d cycles from the input resuming", i,
                                  request - resumed);
        end
      end
      earliest = int'(request - resumed) < earliest ? int'(request - resumed) : earliest;
      latest = int'(request - resumed) > latest ? int'(request - resumed) : latest;
    end
    finish_input();

    // judge the sweep
    $display("%0d STATUS reads from %0d to %0d cycles around the input resuming, %0d while beats waited",
             ROUNDS * OFFSETS, earliest, latest, held_reads);
    if (clear_reads > 0) begin
      fail($sformatf("STATUS.BUSY read 0 in %0d of %0d reads with beats in the block (first in %s)",
                     clear_reads, ROUNDS * OFFSETS, first_clear));
    end
    if (held_reads == 0 || earliest > -8 || latest < 0) begin
      fail("bench: the STATUS reads did not straddle the end of the flush");
    end
  endtask

  task automatic test_calibration();
    logic [31:0] data;

    // load the full table from reset and read it back
    load_case("calibration");
    for (int c = 0; c < COLUMNS; c++) begin
      reg_write(11'(c), table_word(0, c));
    end
    for (int c = 0; c < COLUMNS; c++) begin
      reg_read(11'(c), data);
      if (data !== table_word(0, c)) begin
        fail($sformatf("CAL[%0d] reads %h, written %h", c, data, table_word(0, c)));
      end
    end

    // rewrite table 1 while frame 2 streams slowly
    clear_jobs();
    add_job(0, -1);
    add_job(1, -1);
    job_alternate[1] = 2;
    job_beat_gap[1] = 12;
    add_job(2, -1);
    run_jobs();
    drain();
  endtask

  task automatic test_stalls();
    int gap;
    valid_percent = 70;
    ready_percent = 60;
    reg_write(IDLE_LIMIT, 16 + random_below(64));

    play_case("wide", -1);
    job_gap[1] = random_below(2) == 0 ? -1 : random_below(100);
    run_jobs();

    play_case("random", -1);
    for (int i = 1; i < job_count; i++) begin
      gap = random_below(3);
      job_gap[i] = gap == 0 ? -1 : gap == 1 ? random_below(20) : 100 + random_below(300);
    end
    run_jobs();
    drain();
  endtask

  task automatic test_corners();
    string names [4];
    names = '{"tilt_patch", "dark_full", "ties", "trust"};
    ready_percent = 90;
    foreach (names[i]) begin
      play_case(names[i], -1);
      run_jobs();
    end
    drain();
  endtask

  task automatic check_flush_wait(int job, int previous);
    int width;
    width = frame_width[job_frame[previous]];
    if (frame_height[job_frame[previous]] % L == 0 && job_sof_wait[job] < width + 32) begin
      fail($sformatf("a %0d-wide frame's first beats waited %0d cycles behind a deferred row",
                     frame_width[job_frame[job]], job_sof_wait[job]));
    end
  endtask

  // Write a taller FRAME_SIZE during a frame, ahead of its ignored early pix_in_sof. The frame
  // keeps the size it started with, and the write leaves the configuration for the next frame.
  task automatic resize_before_early_sof(int job);
    int frame;
    frame = job_frame[job];
    wait (job_sof_done[job]);
    reg_write(FRAME_SIZE, (32'(frame_height[frame] + 2 * L) << 16) | 32'(frame_width[frame]));
    if (early_sof_sent) begin
      fail("bench: FRAME_SIZE written after the early pix_in_sof");
    end
  endtask

  task automatic test_frames();
    logic [31:0] data;

    // back-to-back frames with flag clusters on the edges
    play_case("specular", -1);
    run_jobs();

    // configuration per frame
    play_case("frames", -1);
    run_jobs();

    // new widths after the tail, each waiting for the flush
    play_case("size_change", 0);
    run_jobs();
    for (int i = 1; i < job_count; i++) begin
      check_flush_wait(i, i - 1);
    end

    // short frames back to back
    play_case("narrow", -1);
    run_jobs();
    drain();

    // early pix_in_sof after a new FRAME_SIZE, then stray beats after the tail
    // Put the early beat in the middle of lane 0's last stripe-row. The frame takes
    // ceil(H / L) * W beats, so a fixed beat can fall past its end at five lanes, and an earlier
    // one can come before the size write has landed.
    play_case("specular", -1);
    clear_jobs();
    add_job(0, -1);
    job_early_sof[0] = lane0_beats(frame_width[0], frame_height[0]) - frame_width[0] / 2;
    $display("early pix_in_sof at beat %0d of %0d", job_early_sof[0],
             lane0_beats(frame_width[0], frame_height[0]));
    status_expect[SOF_EARLY] = 1'b1;
    early_sof_sent = 1'b0;
    fork
      run_jobs();
      resize_before_early_sof(0);
    join
    if (!early_sof_sent) begin
      fail($sformatf("bench: the early pix_in_sof at beat %0d was never sent", job_early_sof[0]));
    end
    finish_input();
    send_stray(5);
    status_expect[STRAY] = 1'b1;
    clear_jobs();
    add_job(1, 30);
    run_jobs();
    drain();
    clear_status(3'b001);
    check_status();
    clear_status(3'b100);
    check_status();

    // a new width without the tail, then a reset to recover
    play_case("size_change", -1);
    clear_jobs();
    add_job(0, -1);
    add_job(1, -1);
    job_join[1] = 1'b1;
    job_expect[1] = 1'b0;
    job_beat_limit[1] = 2 * frame_width[0];
    run_jobs();
    wait_output_empty();
    reg_read(STATUS, data);
    if (!data[SIZE_ERR]) begin
      fail($sformatf("STATUS reads %h without SIZE_ERR", data));
    end
    reg_write(STATUS, 32'h2);
    reg_read(STATUS, data);
    if (data[SIZE_ERR]) begin
      fail($sformatf("STATUS reads %h after clearing SIZE_ERR", data));
    end
    pulse_resets(1'b1, 1'b0);
    wait_pixel_domain();

    // recover with a narrow frame
    play_case("narrow", -1);
    clear_jobs();
    add_job(3, -1);
    run_jobs();
    drain();
  endtask

  // Send a frame with pix_in_sof also on one of lane 0's last two beats, and hold the output from
  // lead beats before lane 0's last one. Write the next frame's configuration while the output
  // stalls, offer that frame's pix_in_sof beat and let the output go once the beat is taken.
  // Returns how many of the first frame's beats waited in the input with it, or -1 if the input
  // had no room for it.
  task automatic early_sof_attempt(int first, int second, int early_back, int lead,
                                   output int waiting);
    localparam int SKID_ENTRIES = 3;
    int beats;
    longint write_end;

    clear_jobs();
    add_job(first, -1);
    add_job(second, -1);
    beats = lane0_beats(frame_width[first], frame_height[first]);
    job_early_sof[0] = beats - early_back;
    job_hold_beat[0] = beats - 1 - lead;
    waiting = -1;
    $display("%0d x %0d, pix_in_sof on lane 0 beat %0d of %0d, output held from beat %0d, then %0d x %0d",
             frame_width[first], frame_height[first], beats - early_back, beats, beats - 1 - lead,
             frame_width[second], frame_height[second]);

    // send the first frame
    write_config(0);
    expect_frame(0);
    status_expect[SOF_EARLY] = 1'b1;
    early_sof_sent = 1'b0;
    fork
      stream_frame(0);
      begin
        // let the output go if the input fills
        wait (output_held);
        while (head_beat < beats && pixel_cycle < output_hold_cycle + 40) begin
          @(negedge clk_pix);
        end
        if (head_beat < beats) begin
          $display("input full before lane 0's last beat, output resumes");
          hold_output(1'b0);
        end
      end
    join
    if (!early_sof_sent) begin
      fail("bench: the early pix_in_sof was not sent");
    end

    // configure the second frame
    write_config(1);
    write_end = pixel_cycle;
    $display("second frame configured %0d cycles after the output stopped",
             write_end - output_hold_cycle);

    // The input takes beats until its skid register is full, so the second frame's beats taken
    // while the output still stalls tell how many of the first frame's beats wait with them.
    expect_frame(1);
    fork
      stream_frame(1);
      begin
        wait (job_sof_done[1] || pixel_cycle > write_end + 20);
        if (job_sof_done[1] && output_held) begin
          repeat (8) @(negedge clk_pix);
          waiting = SKID_ENTRIES - head_beat;
          $display("next pix_in_sof taken with %0d beats of the first frame waiting, output resumes",
                   waiting);
        end else if (output_held) begin
          $display("next pix_in_sof refused while the output stalls, output resumes");
        end
        hold_output(1'b0);
      end
    join
    drain();

    // clear SOF_EARLY for the next pair
    clear_status(3'b001);
    check_status();
  endtask

  // Hold the output from lane 0's second-last beat, which fills the input, then from its last beat,
  // which leaves room for the next pix_in_sof beat behind the first frame's last beats.
  task automatic early_sof_pair(int first, int second, int early_back);
    int waiting;
    bit formed;
    formed = 1'b0;
    for (int lead = 1; lead >= 0; lead--) begin
      early_sof_attempt(first, second, early_back, lead, waiting);
      formed |= waiting >= early_back;
    end
    if (!formed) begin
      fail($sformatf("bench: no pix_in_sof was taken with the first frame's last %0d beats waiting",
                     early_back));
    end
  endtask

  task automatic test_early_sof_config();
    int base;

    // load this lane count's frames
    ready_percent = 100;
    valid_percent = 100;
    play_case("early_sof", -1);
    base = 4 * (L - 3);
    if (frame_count != 12 || frame_height[base] != 4 * L - 1 || frame_height[base + 1] != 2 * L
        || frame_height[base + 2] != 5 * L || frame_height[base + 3] != 2 * L + 1) begin
      fail("bench: early_sof.hex does not hold this lane count's frames");
    end

    // change every setting, then only H
    for (int pair = 0; pair < 4; pair++) begin
      if (only_pair < 0 || only_pair == pair) begin
        $display("pair %0d", pair);
        early_sof_pair(base + 2 * (pair / 2), base + 2 * (pair / 2) + 1, 1 + pair % 2);
      end
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [10:0] reserved [9];
    logic [31:0] patterns [4];

    // reset values
    for (int index = 0; index < REGISTERS; index++) begin
      reg_expect(FRAME_SIZE + 11'(index), RESET_VALUE[index]);
    end

    // reserved addresses read 0 and take no write
    reserved = '{11'h408, 11'h409, 11'h40C, 11'h40F, 11'h410, 11'h480, 11'h500, 11'h7FE, 11'h7FF};
    foreach (reserved[i]) begin
      reg_write(reserved[i], 32'hFFFF_FFFF);
      reg_expect(reserved[i], 32'h0);
    end
    for (int index = 0; index < REGISTERS; index++) begin
      reg_expect(FRAME_SIZE + 11'(index), RESET_VALUE[index]);
    end

    // field widths and independence
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    foreach (patterns[p]) begin
      for (int index = 0; index < 5; index++) begin
        reg_write(FRAME_SIZE + 11'(index), patterns[p] ^ 32'(index));
      end
      for (int index = 0; index < 5; index++) begin
        reg_expect(FRAME_SIZE + 11'(index), (patterns[p] ^ 32'(index)) & WRITE_MASK[index]);
      end
    end

    // read-only registers ignore writes, STATUS clears only on ones
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_write(FRAME_COUNT, 32'hFFFF_FFFF);
    reg_write(ID, 32'hFFFF_FFFF);
    for (int index = 5; index < REGISTERS; index++) begin
      reg_expect(FRAME_SIZE + 11'(index), RESET_VALUE[index]);
    end
    reg_write(IDLE_LIMIT, 32'd64);

    // calibration words hold their own columns
    for (int c = 0; c < 1000; c += 73) begin
      reg_write(11'(c), 32'h5000_0000 ^ (32'(c) * 32'h0001_0003));
      reg_write(11'(c + 1), ~(32'h5000_0000 ^ (32'(c) * 32'h0001_0003)));
    end
    reg_write(11'h3FF, 32'hDEAD_BEEF);
    for (int c = 0; c < 1000; c += 73) begin
      reg_expect(11'(c), 32'h5000_0000 ^ (32'(c) * 32'h0001_0003));
      reg_expect(11'(c + 1), ~(32'h5000_0000 ^ (32'(c) * 32'h0001_0003)));
    end
    reg_expect(11'h3FF, 32'hDEAD_BEEF);

    // clamped sizes stream as W = 64 and H = 2, read back as written
    play_case("narrow", -1);
    clear_jobs();
    add_job(0, -1);
    job_size_override[0] = 32'h0001_0000;
    add_job(1, 40);
    job_size_override[1] = 32'h0000_000A;
    job_beat_gap[1] = 10;
    fork
      run_jobs();
      begin
        wait (job_sof_done[1]);
        reg_read(STATUS, data);
        if (!data[BUSY]) begin
          fail($sformatf("STATUS reads %h with a frame in the pipeline", data));
        end
      end
    join
    reg_expect(FRAME_SIZE, 32'h0000_000A);
    drain();

    // the widest frame, from a clamped field
    play_case("wide", -1);
    clear_jobs();
    add_job(0, -1);
    job_size_override[0] = (frame_height[0] << 16) | 32'h7FE;
    run_jobs();
    drain();
    reg_expect(FRAME_COUNT, 32'd3);

    // a stray beat sets STRAY until a one clears it
    send_stray(1);
    status_expect[STRAY] = 1'b1;
    check_status();
    clear_status(3'b011);
    status_expect[STRAY] = 1'b1;
    check_status();
    clear_status(3'b100);
    check_status();
  endtask

  task automatic test_reset_pix();
    realtime fall;
    logic [31:0] data;
    logic [31:0] value;
    logic [10:0] address;
    logic [10:0] targets [4];
    realtime ack_rise;

    // reset in mid-traffic with the output stalling now and then
    ready_percent = 80;
    play_case("gaps", -1);
    clear_jobs();
    for (int i = 0; i < 4; i++) begin
      add_job(0, -1);
    end
    fork
      run_jobs();
      begin
        wait (job_sof_done[2]);
        repeat (30) @(posedge clk_pix);
        #(random_below(12) * 1.0);
        fall = $realtime;
        pulse_resets(1'b1, 1'b0);
      end
    join

    // the first cycle with pix_in_ready high takes a beat
    pix_in_valid = 1'b1;
    pix_in_sof = 1'b0;
    forever begin
      @(negedge clk_pix);
      if (pix_in_ready === 1'b1) begin
        break;
      end
      if ($realtime > fall + 2.0 * RESET_NS + 6.0 * pix_period) begin
        fail("pixel domain still in reset 100 ns plus four cycles after rst_pix_n rose");
      end
    end
    source_step();
    drive_idle();
    status_free[STRAY] = 1'b1;

    // configuration is back to reset values, calibration is kept
    ready_percent = 100;
    for (int index = 0; index < 5; index++) begin
      reg_expect(FRAME_SIZE + 11'(index), RESET_VALUE[index]);
    end
    reg_expect(FRAME_COUNT, 32'h0);
    source_abort = 1'b0;
    clear_jobs();
    add_job(0, -1);
    add_job(1, -1);
    run_jobs();
    drain();
    if (calibration_changes(0, frame_width[0]) != 0) begin
      fail("bench: calibration shadow lost");
    end

    // reset in each clk_reg cycle of a configuration write
    reg_timed = 1'b0;
    targets = '{SPECULAR, CONFIDENCE, SLOPE, IDLE_LIMIT};
    for (int position = 0; position < 12; position++) begin
      address = targets[position % 4];
      value = (32'h5A + 32'(position) * 32'h13) & WRITE_MASK[index_of(address)];
      fork
        reg_write(address, value);
        begin
          @(posedge reg_req);
          repeat (position) @(posedge clk_reg);
          #((0.2 + 0.6 * real'(random_below(100)) / 100.0) * REG_PERIOD);
          fall = $realtime;
          pulse_resets(1'b1, 1'b0);
        end
      join
      wait_pixel_domain();

      // reg_ack comes from a clk_reg flip-flop, so it rose half a period before it was seen
      ack_rise = reg_ack_time - REG_PERIOD / 2.0;
      reg_read(address, data);
      if (ack_rise > fall + 2.0 * REG_PERIOD && data !== value) begin
        fail($sformatf("position %0d: %h reads %h, acknowledged after the reset, written %h",
                       position, address, data, value));
      end
      if (data !== value && data !== RESET_VALUE[index_of(address)]) begin
        fail($sformatf("position %0d: %h reads %h, neither written %h nor reset value", position,
                       address, data, value));
      end
      config_shadow[index_of(address)] = data;
    end
    reg_timed = 1'b1;
  endtask

  task automatic test_reset_reg();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] others [4];

    // register port reset while pixels stream on
    ready_percent = 80;
    play_case("gaps", -1);
    clear_jobs();
    for (int i = 0; i < 3; i++) begin
      add_job(0, -1);
    end
    fork
      run_jobs();
      begin
        wait (job_sof_done[1]);
        repeat (20) @(posedge clk_pix);
        reg_timed = 1'b0;
        pulse_resets(1'b0, 1'b1);
        reg_expect(ID, RESET_VALUE[index_of(ID)]);
        reg_timed = 1'b1;
      end
    join
    drain();

    // reset in each clk_reg cycle of a configuration write
    reg_timed = 1'b0;
    for (int position = 0; position < 12; position++) begin
      old_value = 32'(frame_mod_min[0]) ^ 32'(position);
      value = 32'hC3 ^ 32'(position);
      reg_write(SPECULAR, old_value);
      for (int index = 2; index < 5; index++) begin
        reg_read(FRAME_SIZE + 11'(index), others[index - 1]);
      end
      fork
        reg_write(SPECULAR, value);
        begin
          @(posedge reg_req);
          repeat (position) @(posedge clk_reg);
          #((0.2 + 0.6 * real'(random_below(100)) / 100.0) * REG_PERIOD);
          pulse_resets(1'b0, 1'b1);
        end
      join

      // an access in the first cycle after the reset
      reg_read(SPECULAR, data);
      if (data !== old_value && data !== value) begin
        fail($sformatf("position %0d: SPECULAR reads %h, neither %h nor %h", position, data,
                       old_value, value));
      end
      for (int index = 2; index < 5; index++) begin
        reg_expect(FRAME_SIZE + 11'(index), others[index - 1]);
      end
      config_shadow[index_of(SPECULAR)] = data;
    end
    reg_timed = 1'b1;

    // pixels still right after the resets
    clear_jobs();
    add_job(1, -1);
    run_jobs();
    drain();
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    logic [31:0] old_value [12];
    logic [31:0] value [12];
    int column;

    // full calibration, then both resets in mid-traffic
    ready_percent = 70;
    valid_percent = 80;
    load_case("calibration");
    write_calibration(0, COLUMNS);
    play_case("gaps", -1);
    clear_jobs();
    for (int i = 0; i < 3; i++) begin
      add_job(i, -1);
    end
    fork
      run_jobs();
      begin
        wait (job_sof_done[1]);
        repeat (10 + random_below(60)) @(posedge clk_pix);
        pulse_resets(1'b1, 1'b1);
      end
    join
    wait_pixel_domain();
    reg_expect(FRAME_COUNT, 32'h0);

    // both resets in each clk_reg cycle of a calibration write
    reg_timed = 1'b0;
    for (int position = 0; position < 12; position++) begin
      column = 600 + 37 * position;
      old_value[position] = cal_shadow[column];
      value[position] = ~old_value[position] ^ 32'(position);
      fork
        reg_write(11'(column), value[position]);
        begin
          @(posedge reg_req);
          repeat (position) @(posedge clk_reg);
          #((0.2 + 0.6 * real'(random_below(100)) / 100.0) * REG_PERIOD);
          pulse_resets(1'b1, 1'b1);
        end
      join
      wait_pixel_domain();
      cal_known[column] = 1'b0;
    end
    reg_timed = 1'b1;

    // every word reads back as written, an interrupted one old or new
    for (int c = 0; c < COLUMNS; c++) begin
      reg_read(11'(c), data);
      if (!cal_known[c]) begin
        column = (c - 600) / 37;
        if (data !== old_value[column] && data !== value[column]) begin
          fail($sformatf("CAL[%0d] reads %h, neither %h nor %h", c, data, old_value[column],
                         value[column]));
        end
        cal_shadow[c] = data;
        cal_known[c] = 1'b1;
      end else if (data !== cal_shadow[c]) begin
        fail($sformatf("CAL[%0d] reads %h after the resets, written %h", c, data, cal_shadow[c]));
      end
    end

    // pixels right after the resets
    source_abort = 1'b0;
    clear_jobs();
    add_job(2, -1);
    add_job(0, -1);
    run_jobs();
    drain();

    // each reset alone and both together in scan mode, then pixels in functional mode
    scan_resets(1'b1, 1'b0);
    scan_resets(1'b0, 1'b1);
    scan_resets(1'b1, 1'b1);
    clear_jobs();
    add_job(1, -1);
    run_jobs();
    drain();
  endtask

  // Pulse the resets in scan mode with the pipeline drained. The bypass lets them act at once.
  task automatic scan_resets(bit pixel, bit register);
    realtime fall;
    realtime rise;
    logic [31:0] data;
    logic [31:0] kept [3];
    logic [10:0] columns [3];

    // leave configuration that a pixel reset must clear
    $display("scan mode reset: rst_pix_n %0d, rst_reg_n %0d", pixel, register);
    drain();
    reg_write(SPECULAR, 32'h0000_005A);
    reg_write(CONFIDENCE, 32'h0000_3377);
    columns = '{11'd0, 11'd511, 11'd1023};
    foreach (columns[i]) begin
      reg_read(columns[i], kept[i]);
    end

    // enter scan mode with functional clocks and scan_en low
    to_pixel_drive_point();
    scan_mode = 1'b1;
    repeat (3) @(posedge clk_pix);
    #(0.5 + real'(random_below(110)) / 10.0);
    if (pix_in_ready !== 1'b1 || hgt_out_valid !== 1'b0) begin
      fail($sformatf("pix_in_ready %b hgt_out_valid %b in scan mode before the reset", pix_in_ready,
                     hgt_out_valid));
    end

    // assert the resets and check that they act without a clock edge
    close_gate_window();
    fall = $realtime;
    reset_count++;
    if (register) begin
      ack_low_start = fall;
      ack_low_end = fall + RESET_NS;
      rst_reg_n = 1'b0;
    end
    if (pixel) begin
      hold_free_until = fall + RESET_NS + 4.0 * pix_period;
      rst_pix_n = 1'b0;
    end
    for (int step = 0; step < int'(RESET_NS); step++) begin
      #(step == 0 ? 0.1 : 1.0);
      if (pixel && (pix_in_ready !== 1'b0 || hgt_out_valid !== 1'b0)) begin
        fail($sformatf("pix_in_ready %b hgt_out_valid %b %0.1f ns after rst_pix_n fell in scan mode",
                       pix_in_ready, hgt_out_valid, $realtime - fall));
      end
    end

    // release them just after a clk_reg edge
    @(posedge clk_reg);
    #(drive_delay / 2.0);
    rst_pix_n = 1'b1;
    rst_reg_n = 1'b1;
    rise = $realtime;
    if (register) begin
      ack_low_end = rise;
    end
    if (pixel) begin
      hold_free_until = rise + 4.0 * pix_period;
    end

    // forget what the pixel domain lost
    if (pixel) begin
      reset_shadows();
      frames_done = 0;
      status_expect = '0;
      status_free = '0;
      head_active = 1'b0;
      tail_active = 1'b0;
    end

    // A calibration read launched in the cycle in which the resets rose must still take four to
    // six cycles, because the bypass lets the register port out of reset at once. A calibration
    // read is the slowest access, so a release held back by the synchronizer pushes it past six.
    reg_timed = 1'b0;
    fork
      begin
        reg_launch_now = 1'b1;
        reg_read(columns[0], data);
        if (data !== kept[0]) begin
          fail($sformatf("CAL[%0d] reads %h in the first access after a scan mode reset, %h before",
                         columns[0], data, kept[0]));
        end
      end
      begin
        // The synchronizers are bypassed, so the second clk_pix edge finds the domain out of reset.
        repeat (2) @(posedge clk_pix);
        #(drive_delay);
        if (pix_in_ready !== 1'b1) begin
          fail($sformatf("pix_in_ready still low %0.1f ns after the resets rose in scan mode",
                         $realtime - rise));
        end
      end
    join
    reg_timed = 1'b1;
    $display("first access after the reset took %0d clk_reg cycles", reg_cycles);
    if (!pixel && (reg_cycles < 4 || reg_cycles > 6)) begin
      fail($sformatf("the first access after rst_reg_n rose in scan mode took %0d clk_reg cycles",
                     reg_cycles));
    end

    // The level synchronizer that carries rst_pix_n into clk_reg is not bypassed, so with both
    // resets the same read starts two cycles later.
    if (pixel && register && (reg_cycles < 6 || reg_cycles > 8)) begin
      fail($sformatf("the first access after both resets rose in scan mode took %0d clk_reg cycles",
                     reg_cycles));
    end
    reg_expect(ID, RESET_VALUE[index_of(ID)]);
    reg_expect(SPECULAR, pixel ? RESET_VALUE[index_of(SPECULAR)] : 32'h0000_005A);
    reg_expect(CONFIDENCE, pixel ? RESET_VALUE[index_of(CONFIDENCE)] : 32'h0000_3377);
    foreach (columns[i]) begin
      reg_read(columns[i], data);
      if (data !== kept[i]) begin
        fail($sformatf("CAL[%0d] reads %h after a scan mode reset, %h before", columns[i], data,
                       kept[i]));
      end
    end
    check_status();

    // leave scan mode once the synchronizers have released as well
    wait_pixel_domain();
    to_pixel_drive_point();
    scan_mode = 1'b0;
    repeat (3) @(posedge clk_pix);
  endtask

  // Run

  task automatic run_test(string name);
    test_name = name;
    $display("running %s", name);
    case (name)
      "workload": test_workload();
      "gaps": test_gaps();
      "calibration": test_calibration();
      "stalls": test_stalls();
      "corners": test_corners();
      "frames": test_frames();
      "registers": test_registers();
      "reset_pix": test_reset_pix();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "early_sof_config": test_early_sof_config();
      "busy_flush": test_busy_flush();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string text;
    int start;

    // read the run's settings
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("pair=%d", only_pair));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    gate_check = $test$plusargs("gate_check");
    if ($value$plusargs("period_ns=%s", text)) begin
      pix_period = text.atoreal();
    end
    if (pix_period <= 0.0) begin
      fail($sformatf("bad period_ns %0f", pix_period));
    end
    drive_delay = pix_period / 10.0;
    random_state = 32'(seed) * 32'h9E37_79B9 ^ 32'h2545_F491;
    if (random_state == 0) begin
      random_state = 1;
    end
    reg_offset = real'((seed * 7919) % 500) / 10.0;
    $display("test %s seed %0d period %0.3f ns lanes %0d clk_reg offset %0.1f ns", test_list,
             seed, pix_period, L, reg_offset);

    // start clocks, watchdog and the output side
    fork
      run_pixel_clock();
      run_register_clock();
      run_watchdog(20.0e6);
      drive_output_ready();
    join_none
    initial_reset();

    // run the listed tests in turn
    start = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list.getc(i) == ",") begin
        if (start > 0) begin
          drain();
        end
        run_test(test_list.substr(start, i - 1));
        start = i + 1;
      end
    end

    // every run ends drained and checked
    drain();
    if (queued_pixels() != 0) begin
      fail($sformatf("%0d expected pixels left", queued_pixels()));
    end
    close_gate_window();
    if (gate_check && gate_windows == 0) begin
      fail("no gap between frames was checked for back-half clock edges");
    end
    if (gate_check) begin
      $display("%0d gaps between frames checked for back-half clock edges", gate_windows);
    end else begin
      $display("back-half clock edges not checked, no +gate_check");
    end
    $display("%0d pixels checked, %0d frames", popped, next_frame_id);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
