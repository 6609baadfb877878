// Scan shift test

`timescale 1ps/1ps

module scan_shift_tb;

  // Every clock at 200 MHz in shift
  localparam int PERIOD_PS = 5000;

  logic        clock = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [63:0] usb4_tx_data;
  wire  [31:0] reg_rdata;
  wire         usb4_tx_valid;
  wire         usb4_tx_sop;
  wire         usb4_tx_eop;
  wire         usb4_tx_abort;
  wire         usb4_credit_init_req;
  wire         usb4_bw_req;
  wire         reg_ack;
  wire         reg_err;
  wire         reg_irq;

  // Functional inputs held by the tester
  allanite_dsc dut (
    .core_clk               (clock),
    .lane0_clk              (clock),
    .lane1_clk              (clock),
    .lane2_clk              (clock),
    .lane3_clk              (clock),
    .cfg_clk                (clock),
    .core_rst_n             (1'b1),
    .lane0_rst_n            (1'b1),
    .lane1_rst_n            (1'b1),
    .lane2_rst_n            (1'b1),
    .lane3_rst_n            (1'b1),
    .cfg_rst_n              (1'b1),
    .lane0_data             (20'd0),
    .lane1_data             (20'd0),
    .lane2_data             (20'd0),
    .lane3_data             (20'd0),
    .usb4_credit_return     (1'b0),
    .usb4_credit_init_valid (1'b0),
    .usb4_credit_init_count (8'd0),
    .reg_req                (1'b0),
    .reg_write              (1'b0),
    .reg_addr               (12'd0),
    .reg_wdata              (32'd0),
    .scan_en                (1'b1),
    .scan_in                (scan_in),
    .scan_out               (scan_out),
    .usb4_tx_data           (usb4_tx_data),
    .usb4_tx_valid          (usb4_tx_valid),
    .usb4_tx_sop            (usb4_tx_sop),
    .usb4_tx_eop            (usb4_tx_eop),
    .usb4_tx_abort          (usb4_tx_abort),
    .usb4_credit_init_req   (usb4_credit_init_req),
    .usb4_bw_req            (usb4_bw_req),
    .reg_ack                (reg_ack),
    .reg_err                (reg_err),
    .reg_rdata              (reg_rdata),
    .reg_irq                (reg_irq)
  );

  always #(PERIOD_PS / 2) clock = ~clock;

  // Sample each output before the next input bit goes in, mid-cycle
  initial begin
    string  pattern_file;
    string  output_file;
    int     cycles;
    int     patterns;
    int     outputs;
    int     status;
    logic [15:0] bits;

    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("outputs=%s", output_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN-SHIFT FAIL: +patterns, +outputs and +cycles are needed");
      $finish;
    end
    patterns = $fopen(pattern_file, "r");
    outputs = $fopen(output_file, "w");
    if (patterns == 0 || outputs == 0) begin
      $display("SCAN-SHIFT FAIL: cannot open %s or %s", pattern_file, output_file);
      $finish;
    end
    $display("scan_shift: %0d shift cycles of %0d ns", cycles, PERIOD_PS / 1000);
    $fflush();

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      $fdisplay(outputs, "%b", scan_out);
      status = $fscanf(patterns, "%b\n", bits);
      if (status != 1) begin
        $display("SCAN-SHIFT FAIL: pattern file ends at cycle %0d", cycle);
        $finish;
      end
      scan_in = bits;
      if (cycle % 1000 == 0) begin
        $display("scan_shift: cycle %0d", cycle);
        $fflush();
      end
    end
    $fclose(outputs);
    $display("SCAN-SHIFT DONE: %0d cycles", cycles);
    $finish;
  end

endmodule
