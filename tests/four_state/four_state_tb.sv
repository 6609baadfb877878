// Four-state reset test

`timescale 1ps/1ps

module four_state_tb;

  localparam int CORE_PS = 1176;
  localparam int LANE_PS = 2468;
  localparam int CFG_PS = 10000;

  // Reset for 20 cfg cycles, over the 8 that every reset needs
  localparam int RESET_PS = 20 * CFG_PS;

  // Judge outputs once every reset has reached the last synchronizer stage
  localparam int CHECK_PS = 12 * CFG_PS;

  localparam int RUN_CORE_CYCLES = 400;

  logic        lane0_clk = 1'b0;
  logic        lane1_clk = 1'b0;
  logic        lane2_clk = 1'b0;
  logic        lane3_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        lane0_rst_n = 1'b0;
  logic        lane1_rst_n = 1'b0;
  logic        lane2_rst_n = 1'b0;
  logic        lane3_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [19:0] lane0_data = '0;
  logic [19:0] lane1_data = '0;
  logic [19:0] lane2_data = '0;
  logic [19:0] lane3_data = '0;
  logic        usb4_credit_return = 1'b0;
  logic        usb4_credit_init_valid = 1'b0;
  logic [7:0]  usb4_credit_init_count = '0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  wire [63:0]  usb4_tx_data;
  wire         usb4_tx_valid;
  wire         usb4_tx_sop;
  wire         usb4_tx_eop;
  wire         usb4_tx_abort;
  wire         usb4_credit_init_req;
  wire         usb4_bw_req;
  wire         reg_ack;
  wire         reg_err;
  wire [31:0]  reg_rdata;
  wire         reg_irq;
  wire [15:0]  scan_out;

  allanite_dsc dut (.*);

  // Clocks, lanes at their own phases
  always #(CORE_PS / 2) core_clk = ~core_clk;
  always #(CFG_PS / 2) cfg_clk = ~cfg_clk;
  initial begin
    #(LANE_PS / 5);
    forever #(LANE_PS / 2) lane0_clk = ~lane0_clk;
  end
  initial begin
    #(2 * LANE_PS / 5);
    forever #(LANE_PS / 2 + 1) lane1_clk = ~lane1_clk;
  end
  initial begin
    #(3 * LANE_PS / 5);
    forever #(LANE_PS / 2 - 1) lane2_clk = ~lane2_clk;
  end
  initial begin
    #(4 * LANE_PS / 5);
    forever #(LANE_PS / 2 + 2) lane3_clk = ~lane3_clk;
  end

  // Lane symbols, random but known
  always @(posedge lane0_clk) lane0_data <= $urandom;
  always @(posedge lane1_clk) lane1_data <= $urandom;
  always @(posedge lane2_clk) lane2_data <= $urandom;
  always @(posedge lane3_clk) lane3_data <= $urandom;

  // Control outputs under test
  wire [8:0] control = {usb4_tx_valid, usb4_tx_sop, usb4_tx_eop, usb4_tx_abort, usb4_credit_init_req,
                        usb4_bw_req, reg_ack, reg_err, reg_irq};
  string names [9] = '{"usb4_tx_valid", "usb4_tx_sop", "usb4_tx_eop", "usb4_tx_abort", "usb4_credit_init_req",
                       "usb4_bw_req", "reg_ack", "reg_err", "reg_irq"};

  bit       checking = 1'b0;
  int       unknown_samples [9];
  time      first_unknown [9];
  int       samples = 0;
  int       data_unknown = 0;

  // Sample outputs mid-cycle of either port clock
  task automatic sample();
    if (!checking) begin
      return;
    end
    samples++;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (control[8 - bit_index] !== 1'b0 && control[8 - bit_index] !== 1'b1) begin
        if (unknown_samples[bit_index] == 0) begin
          first_unknown[bit_index] = $time;
          $display("four_state: %s is %b at %0t ps", names[bit_index], control[8 - bit_index], $time);
          $fflush();
        end
        unknown_samples[bit_index]++;
      end
    end
    if (^{usb4_tx_data, reg_rdata} === 1'bx) begin
      data_unknown++;
    end
  endtask

  always @(negedge core_clk) sample();
  always @(negedge cfg_clk) sample();

  // Register read with its answer
  task automatic read_register(input logic [11:0] address);
    int waited;
    @(posedge cfg_clk);
    reg_req   <= 1'b1;
    reg_write <= 1'b0;
    reg_addr  <= address;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 40);
    $display("four_state: read 0x%03h: ack %b err %b data 0x%08h after %0d cfg cycles", address, reg_ack, reg_err,
             reg_rdata, waited);
    reg_req <= 1'b0;
  endtask

  initial begin
    int unknown_outputs;
    $display("four_state: every reset low for %0d ns, outputs judged from %0d ns", RESET_PS / 1000, CHECK_PS / 1000);
    #(CHECK_PS);
    checking = 1'b1;
    #(RESET_PS - CHECK_PS);

    // Release every reset together
    {lane0_rst_n, lane1_rst_n, lane2_rst_n, lane3_rst_n, core_rst_n, cfg_rst_n} = '1;
    $display("four_state: resets released at %0d ns", $time / 1000);
    $fflush();

    read_register(12'h000);
    read_register(12'h200);
    repeat (RUN_CORE_CYCLES) @(posedge core_clk);

    unknown_outputs = 0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (unknown_samples[bit_index] != 0) begin
        unknown_outputs++;
        $display("four_state: %s unknown in %0d samples, first at %0t ps", names[bit_index],
                 unknown_samples[bit_index], first_unknown[bit_index]);
      end
    end
    $display("four_state: %0d samples to %0d ns, %0d with unknown data bits (not judged)", samples, $time / 1000,
             data_unknown);
    if (unknown_outputs != 0) begin
      $display("FOUR-STATE FAIL: %0d control outputs unknown after reset", unknown_outputs);
    end else begin
      $display("FOUR-STATE PASS: no control output unknown after reset");
    end
    $finish;
  end

endmodule
