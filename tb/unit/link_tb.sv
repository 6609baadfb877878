// Link layer unit testbench

module link_tb;
  import allanite_pkg::*;

  timeunit 1ns;
  timeprecision 1fs;

  localparam int STREAM_DEPTH = 262144;
  localparam int PIXEL_DEPTH = 262144;

  // Two D0.0 symbols at negative disparity, sent before the streams start
  localparam logic [19:0] IDLE_PAIR = 20'h2E4B9;

  // Run control
  string  case_dir = "";
  real    core_period_ns = 1.176;
  real    lane_period_ns [NUM_LANES];
  real    lane_phase_ns [NUM_LANES];
  longint max_cycles = 200000;
  longint core_cycle = 0;
  int     expect_code_errors = 0;
  int     expect_align_lost = 0;
  int     expect_overflow = 0;
  int     expect_cut = 0;
  int     lane_reset_lane = -1;
  longint lane_reset_cycle = 0;
  int     lane_reset_pair = -1;
  int     lane_reset_cycles = 8;
  int     failures = 0;
  int     resync = 0;
  int     skipped_pixels = 0;
  int     tail = 0;
  int     no_realign = 0;
  int     expect_filled = -1;
  longint core_reset_cycle = -1;
  int     core_reset_cycles = 8;

  // Clocks, resets and lane data
  logic                       core_clk = 1'b0;
  logic                       core_rst_n = 1'b0;
  logic [NUM_LANES-1:0]       lane_clk = '0;
  logic [NUM_LANES-1:0]       lane_rst_n = '0;
  logic [NUM_LANES-1:0][19:0] lane_data = '0;
  logic [NUM_LANES-1:0]       lane_running = '1;
  logic                       playing = 1'b0;

  logic [19:0] stream [NUM_LANES][STREAM_DEPTH];
  int          stream_length [NUM_LANES];
  int          stream_index [NUM_LANES];
  // Bit 25 of an expected pixel leaves its content unchecked, and bit 24 is px_sof
  logic [25:0] expected [NUM_ENGINES][PIXEL_DEPTH];
  int          expected_length [NUM_ENGINES];
  int          received_count [NUM_ENGINES];

  // Reset synchronizers as the top builds them
  logic                 core_rst;
  logic [NUM_LANES-1:0] lane_rst;
  logic [NUM_LANES-1:0] lane_core_rst;
  logic [NUM_LANES-1:0] core_lane_rst;
  logic                 core_rst_sync_n;
  logic [NUM_LANES-1:0] lane_rst_sync_n;
  logic [NUM_LANES-1:0] lane_core_rst_sync_n;
  logic [NUM_LANES-1:0] core_lane_rst_sync_n;

  sync_bit #(.STAGES(3)) u_core_rst_sync (.clk(core_clk), .d(core_rst_n), .q(core_rst_sync_n));
  assign core_rst = ~core_rst_sync_n;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_reset
    sync_bit #(.STAGES(3)) u_lane_rst_sync (.clk(lane_clk[lane]), .d(lane_rst_n[lane]), .q(lane_rst_sync_n[lane]));
    sync_bit #(.STAGES(3)) u_lane_core_rst_sync (.clk(lane_clk[lane]), .d(core_rst_n), .q(lane_core_rst_sync_n[lane]));
    sync_bit #(.STAGES(3)) u_core_lane_rst_sync (.clk(core_clk), .d(lane_rst_n[lane]), .q(core_lane_rst_sync_n[lane]));
    assign lane_rst[lane]      = ~lane_rst_sync_n[lane];
    assign lane_core_rst[lane] = ~lane_core_rst_sync_n[lane];
    assign core_lane_rst[lane] = ~core_lane_rst_sync_n[lane];
  end

  // Design under test
  logic [PPS_BITS-1:0]          pps = '0;
  logic [2:0]                   slices = 3'd0;
  logic [NUM_LANES-1:0]         sym_valid;
  logic [NUM_LANES-1:0][17:0]   sym_data;
  logic [NUM_LANES-1:0][1:0]    sym_error;
  logic [NUM_LANES-1:0]         eb_overflow;
  logic [NUM_LANES-1:0]         eb_underflow;
  logic [NUM_ENGINES-1:0]       px_valid;
  logic [NUM_ENGINES-1:0]       px_two;
  logic [NUM_ENGINES-1:0][47:0] px_data;
  logic [NUM_ENGINES-1:0]       px_sof;
  logic                         frame_start;
  logic                         frame_cut;
  logic                         link_aligned;
  logic                         align_lost;
  logic                         deskew_overflow;
  logic [NUM_LANES-1:0]         lane_code_error;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    lane_rx u_lane_rx (
      .lane_clk         (lane_clk[lane]),
      .lane_rst         (lane_rst[lane]),
      .lane_partner_rst (lane_core_rst[lane]),
      .lane_data        (lane_data[lane]),
      .core_clk         (core_clk),
      .core_rst         (core_rst),
      .core_partner_rst (core_lane_rst[lane]),
      .scan_en          (1'b0),
      .sym_valid        (sym_valid[lane]),
      .sym_data         (sym_data[lane]),
      .sym_error        (sym_error[lane]),
      .eb_overflow      (eb_overflow[lane]),
      .eb_underflow     (eb_underflow[lane])
    );
  end

  deskew_unpack dut (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .lane_rst        (core_lane_rst),
    .scan_en         (1'b0),
    .pps             (pps),
    .slices          (slices),
    .sym_valid       (sym_valid),
    .sym_data        (sym_data),
    .sym_error       (sym_error),
    .px_valid        (px_valid),
    .px_two          (px_two),
    .px_data         (px_data),
    .px_sof          (px_sof),
    .frame_start     (frame_start),
    .frame_cut       (frame_cut),
    .link_aligned    (link_aligned),
    .align_lost      (align_lost),
    .deskew_overflow (deskew_overflow),
    .lane_code_error (lane_code_error)
  );

  // Read a hex file whose first line is the entry count
  task automatic read_lane(input int lane);
    int    file;
    int    count;
    int    value;
    string path;
    path = $sformatf("%s/lane%0d.hex", case_dir, lane);
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    void'($fscanf(file, "%h", count));
    for (int i = 0; i < count; i++) begin
      void'($fscanf(file, "%h", value));
      stream[lane][i] = value[19:0];
    end
    $fclose(file);
    stream_length[lane] = count;
  endtask

  task automatic read_pixels(input int engine);
    int    file;
    int    count;
    int    value;
    string path;
    path = $sformatf("%s/engine%0d.hex", case_dir, engine);
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    void'($fscanf(file, "%h", count));
    for (int i = 0; i < count; i++) begin
      void'($fscanf(file, "%h", value));
      expected[engine][i] = value[25:0];
    end
    $fclose(file);
    expected_length[engine] = count;
  endtask

  // Lower every lane rate by a common triangle of 0.5% over 33 us when asked
  int spread = 0;

  function automatic real spread_period(input real period);
    real position;
    if (spread == 0) begin
      return period;
    end
    position = $realtime / 33000.0;
    position = position - real'(int'($floor(position)));
    if (position > 0.5) begin
      position = 1.0 - position;
    end
    return period / (1.0 - 0.01 * position);
  endfunction

  // Core clock
  initial begin
    forever begin
      #(core_period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  // Lane clocks, each stopped at the end of its stream
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane_clock
    initial begin
      #1;
      #(lane_phase_ns[lane]);
      while (lane_running[lane]) begin
        #(spread_period(lane_period_ns[lane]) / 2.0) lane_clk[lane] = 1'b1;
        #(spread_period(lane_period_ns[lane]) / 2.0) lane_clk[lane] = 1'b0;
      end
    end

    always @(posedge lane_clk[lane]) begin
      if (!playing) begin
        lane_data[lane] <= IDLE_PAIR;
      end else if (stream_index[lane] < stream_length[lane]) begin
        lane_data[lane] <= stream[lane][stream_index[lane]];
        stream_index[lane] <= stream_index[lane] + 1;
      end else begin
        lane_running[lane] <= 1'b0;
      end
    end
  end

  // Check pixels against the model, engine by engine
  int     pixel_errors = 0;
  int     boundary_errors = 0;
  bit     loss_seen = 1'b0;
  bit     tail_started [NUM_ENGINES];
  int     filled_pixels = 0;
  int     late_pixels = 0;
  longint fill_first_cycle = -1;
  longint fill_last_cycle = -1;

  task automatic check_pixel(input int engine, input logic [23:0] pixel, input logic sof);
    logic [25:0] want;
    if (received_count[engine] >= expected_length[engine]) begin
      if (pixel_errors < 10) begin
        $display("extra pixel on engine %0d: %06h", engine, pixel);
      end
      pixel_errors++;
      return;
    end
    // Skip the rest of a frame that a core reset cut short
    if (resync != 0 && sof && !expected[engine][received_count[engine]][24]) begin
      while (received_count[engine] < expected_length[engine] && !expected[engine][received_count[engine]][24]) begin
        received_count[engine]++;
        skipped_pixels++;
      end
      if (received_count[engine] >= expected_length[engine]) begin
        pixel_errors++;
        return;
      end
    end
    want = expected[engine][received_count[engine]];

    // Count black pixels after a loss of alignment as the fill, and the others
    if (loss_seen && pixel == 24'd0) begin
      filled_pixels++;
      if (fill_first_cycle < 0) begin
        fill_first_cycle = core_cycle;
      end
      fill_last_cycle = core_cycle;
    end else if (loss_seen) begin
      late_pixels++;
    end

    // After a loss the frame may turn to black, and then stays black
    if (tail != 0 && loss_seen && (tail_started[engine] || pixel != want[23:0])) begin
      if (sof != want[24] || pixel != 24'd0) begin
        if (pixel_errors < 10) begin
          $display("engine %0d pixel %0d: got sof %0d %06h in the fill, expected sof %0d 000000", engine,
                   received_count[engine], sof, pixel, want[24]);
        end
        pixel_errors++;
      end
      tail_started[engine] = 1'b1;
    end else if (want[25] ? (sof != want[24]) : ({sof, pixel} != want[24:0])) begin
      if (pixel_errors < 10) begin
        $display("engine %0d pixel %0d: got sof %0d %06h, expected sof %0d %06h", engine,
                 received_count[engine], sof, pixel, want[24], want[23:0]);
      end
      pixel_errors++;
    end
    received_count[engine]++;
  endtask

  // Every frame must be complete when the next one starts
  task automatic check_boundary();
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (received_count[engine] < expected_length[engine] && !expected[engine][received_count[engine]][24]) begin
        if (boundary_errors < 10) begin
          $display("frame start with engine %0d at pixel %0d, inside a frame", engine, received_count[engine]);
        end
        boundary_errors++;
      end
      tail_started[engine] = 1'b0;
    end
    loss_seen = 1'b0;
  endtask

  int     code_error_count = 0;
  int     align_lost_count = 0;
  int     deskew_overflow_count = 0;
  int     eb_overflow_count = 0;
  int     eb_underflow_count = 0;
  int     frame_count = 0;
  int     cut_count = 0;
  int     cut_errors = 0;
  longint aligned_cycle = -1;
  longint align_lost_cycle = -1;
  int     realigned_after_overflow = 0;
  longint last_pixel_cycle = 0;
  logic   was_aligned = 1'b0;

  // Judge the outputs only once the core reset pin is high and has passed its synchronizer
  logic checking = 1'b0;

  always @(posedge core_clk) begin
    checking <= core_rst_n && !core_rst;
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge core_clk) begin
    if (checking) begin
      if (frame_start && resync == 0) begin
        check_boundary();
      end
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        if (px_valid[engine]) begin
          last_pixel_cycle = core_cycle;
          check_pixel(engine, px_data[engine][23:0], px_sof[engine]);
          if (px_two[engine]) begin
            check_pixel(engine, px_data[engine][47:24], 1'b0);
          end
        end
      end
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        code_error_count   += int'(lane_code_error[lane]);
        eb_overflow_count  += int'(eb_overflow[lane]);
        eb_underflow_count += int'(eb_underflow[lane]);
      end
      align_lost_count      += int'(align_lost);
      deskew_overflow_count += int'(deskew_overflow);
      frame_count           += int'(frame_start);
      cut_count             += int'(frame_cut);
      if (frame_cut && !frame_start) begin
        cut_errors++;
      end
      if (link_aligned && aligned_cycle < 0) begin
        aligned_cycle = core_cycle;
      end
      if (link_aligned && !was_aligned) begin
        $display("link aligned at core cycle %0d", core_cycle);
        // The lanes only drift further apart after the overflow, so they stay 44 or more symbols apart
        if (deskew_overflow_count != 0) begin
          realigned_after_overflow++;
        end
      end
      was_aligned = link_aligned;
      if (align_lost) begin
        loss_seen = 1'b1;
        if (align_lost_cycle < 0) begin
          align_lost_cycle = core_cycle;
        end
        $display("alignment lost at core cycle %0d", core_cycle);
      end
      if (frame_start) begin
        $display("frame start at core cycle %0d", core_cycle);
      end
    end
  end

  // Reset one lane in mid-traffic, at a core cycle or at a pair of its stream
  initial begin
    if ($value$plusargs("lane_reset_lane=%d", lane_reset_lane)) begin
      void'($value$plusargs("lane_reset_cycle=%d", lane_reset_cycle));
      void'($value$plusargs("lane_reset_pair=%d", lane_reset_pair));
      void'($value$plusargs("lane_reset_cycles=%d", lane_reset_cycles));
      if (lane_reset_pair >= 0) begin
        wait (stream_index[lane_reset_lane] == lane_reset_pair);
      end else begin
        wait (core_cycle == lane_reset_cycle);
      end
      $display("lane %0d reset for %0d lane cycles", lane_reset_lane, lane_reset_cycles);
      lane_rst_n[lane_reset_lane] = 1'b0;
      repeat (lane_reset_cycles) @(posedge lane_clk[lane_reset_lane]);
      #0.3;
      lane_rst_n[lane_reset_lane] = 1'b1;
    end
  end

  // Reset the core in mid-traffic
  initial begin
    if ($value$plusargs("core_reset_cycle=%d", core_reset_cycle)) begin
      void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
      wait (core_cycle == core_reset_cycle);
      $display("core reset for %0d cycles of lane 0", core_reset_cycles);
      core_rst_n = 1'b0;
      repeat (core_reset_cycles) @(posedge lane_clk[0]);
      #0.3;
      core_rst_n = 1'b1;
    end
  end

  // Run
  initial begin
    int  width;
    int  height;
    int  slice_width;
    int  slice_count;
    bit  done;
    real lane_ppm;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("BENCH FAIL no +case");
      $finish;
    end
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("code_errors=%d", expect_code_errors));
    void'($value$plusargs("align_lost=%d", expect_align_lost));
    void'($value$plusargs("overflow=%d", expect_overflow));
    void'($value$plusargs("frame_cut=%d", expect_cut));
    void'($value$plusargs("resync=%d", resync));
    void'($value$plusargs("tail=%d", tail));
    void'($value$plusargs("no_realign=%d", no_realign));
    void'($value$plusargs("filled=%d", expect_filled));
    void'($value$plusargs("spread=%d", spread));
    width = 0;
    height = 0;
    slice_width = 0;
    slice_count = 2;
    void'($value$plusargs("width=%d", width));
    void'($value$plusargs("height=%d", height));
    void'($value$plusargs("slice_width=%d", slice_width));
    void'($value$plusargs("slices=%d", slice_count));
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_ppm = 0.0;
      void'($value$plusargs($sformatf("ppm%0d=%%f", lane), lane_ppm));
      lane_period_ns[lane] = 2.0 / (0.810 * (1.0 + lane_ppm * 1.0e-6));
      lane_phase_ns[lane] = 0.37 * real'(lane + 1);
      void'($value$plusargs($sformatf("phase%0d=%%f", lane), lane_phase_ns[lane]));
      stream_index[lane] = 0;
      read_lane(lane);
      $display("lane %0d: %0d pairs, period %.6f ns", lane, stream_length[lane], lane_period_ns[lane]);
    end
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      received_count[engine] = 0;
      tail_started[engine] = 1'b0;
      read_pixels(engine);
      $display("engine %0d: %0d pixels expected", engine, expected_length[engine]);
    end

    pps[PPS_BITS-1-8*6 -: 16]  = 16'(height);
    pps[PPS_BITS-1-8*8 -: 16]  = 16'(width);
    pps[PPS_BITS-1-8*12 -: 16] = 16'(slice_width);
    slices = 3'(slice_count);

    // Release the resets after 20 ns
    #20;
    core_rst_n = 1'b1;
    lane_rst_n = '1;

    // Start the streams once every lane is out of reset
    #30;
    playing = 1'b1;

    // Run until the streams end and the last frame is complete or pixels stop
    done = 1'b0;
    while (!done && core_cycle < max_cycles) begin
      @(posedge core_clk);
      done = (lane_running == '0)
          && ((received_count[0] >= expected_length[0] && received_count[1] >= expected_length[1])
              || core_cycle > last_pixel_cycle + 2000);
    end
    repeat (200) @(posedge core_clk);

    $display("pixels received: engine 0 %0d of %0d, engine 1 %0d of %0d", received_count[0],
             expected_length[0], received_count[1], expected_length[1]);
    $display("frames %0d, frames cut %0d, code errors %0d, align lost %0d, deskew overflow %0d, eb overflow %0d, eb underflow %0d",
             frame_count, cut_count, code_error_count, align_lost_count, deskew_overflow_count, eb_overflow_count,
             eb_underflow_count);
    if (align_lost_cycle >= 0 && aligned_cycle >= 0) begin
      $display("FIGURE align_lost_after_cycles %0d", align_lost_cycle - aligned_cycle);
    end
    $display("FIGURE cycles %0d", core_cycle);
    if (resync != 0) begin
      $display("FIGURE skipped_pixels %0d", skipped_pixels);
      if (skipped_pixels == 0) begin
        $display("miss: no frame was cut short");
        failures++;
      end
    end
    $display("FIGURE fill_pixels %0d", filled_pixels);
    if (filled_pixels > 0) begin
      $display("FIGURE fill_cycles %0d", fill_last_cycle - fill_first_cycle + 1);
    end
    if (tail != 0 && filled_pixels == 0) begin
      $display("miss: no frame was completed with black");
      failures++;
    end
    // Only the last group taken before the loss may follow align_lost
    $display("FIGURE late_pixels %0d", late_pixels);
    if (late_pixels > 4 * align_lost_count) begin
      $display("miss: %0d link pixels after align_lost", late_pixels);
      failures++;
    end
    if (expect_filled >= 0 && filled_pixels != expect_filled) begin
      $display("miss: %0d fill pixels, expected %0d", filled_pixels, expect_filled);
      failures++;
    end
    if (boundary_errors != 0) begin
      $display("miss: %0d frame starts inside a frame", boundary_errors);
      failures++;
    end

    if (pixel_errors != 0) begin
      $display("miss: %0d pixel mismatches", pixel_errors);
      failures++;
    end
    if (received_count[0] != expected_length[0] || received_count[1] != expected_length[1]) begin
      $display("miss: pixel count");
      failures++;
    end
    if (code_error_count != expect_code_errors) begin
      $display("miss: %0d code error pulses, expected %0d", code_error_count, expect_code_errors);
      failures++;
    end
    if (expect_align_lost >= 0 && align_lost_count != expect_align_lost) begin
      $display("miss: %0d align_lost pulses, expected %0d", align_lost_count, expect_align_lost);
      failures++;
    end
    if (cut_count != expect_cut || cut_errors != 0) begin
      $display("miss: %0d frame_cut pulses, %0d of them without frame_start, expected %0d", cut_count, cut_errors,
               expect_cut);
      failures++;
    end
    if (deskew_overflow_count != expect_overflow) begin
      $display("miss: %0d deskew_overflow pulses, expected %0d", deskew_overflow_count, expect_overflow);
      failures++;
    end
    if (no_realign != 0 && realigned_after_overflow != 0) begin
      $display("miss: the link aligned %0d times after the deskew overflow, with the lanes 44 or more symbols apart",
               realigned_after_overflow);
      failures++;
    end
    if (eb_overflow_count != 0 || eb_underflow_count != 0) begin
      $display("miss: elastic buffer events");
      failures++;
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
