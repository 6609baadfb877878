// Per-lane deskew store

module deskew_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        write,
  input  logic [17:0] write_pair,
  input  logic        pop,
  input  logic        flush,
  output logic        head_valid,
  output logic [8:0]  head,
  output logic        head_start,
  output logic        head_sr,
  output logic        high,
  output logic        overflow
);

  localparam int PAIRS = 24;
  localparam int SYMBOLS = 2 * PAIRS;
  localparam int HIGH_LEVEL = 44;
  localparam logic [8:0] BS = 9'h1BC;
  localparam logic [8:0] SR = 9'h11C;

  logic [17:0] pairs [PAIRS];
  logic [4:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [5:0]  level;
  logic        drop;
  logic        restart;
  logic        take;
  logic [17:0] read_pair;
  logic [8:0]  read_symbol;
  logic [5:0]  pairs_in;
  logic [6:0]  symbols_out;

  // Count from free-running totals, so that a late pop only steps a counter
  assign level = 6'({pairs_in, 1'b0} - symbols_out);

  // A pair that finds no room for both symbols drops everything stored, so
  // that the lane's stored symbols never have a gap; the store then restarts
  // at that pair, as on a flush
  assign drop    = write && (level > 6'(SYMBOLS - 2));
  assign restart = flush || drop;
  assign take    = (!head_valid || pop) && (level != 6'd0) && !restart;

  // Write each entry through its own clock gate
  for (genvar entry = 0; entry < PAIRS; entry++) begin : g_entry
    logic        entry_clk;
    logic [17:0] entry_pair;

    clock_gate u_gate (
      .clk     (clk),
      .enable  ((write && (write_pointer == 5'(entry))) || rst),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_pair <= write_pair;
    end

    assign pairs[entry] = entry_pair;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 5'd0;
      read_pointer  <= 6'd0;
      pairs_in      <= 6'd0;
      symbols_out   <= 7'd0;
      head_valid    <= 1'b0;
      overflow      <= 1'b0;
    end else begin
      overflow <= drop;

      if (write) begin
        write_pointer <= (write_pointer == 5'(PAIRS - 1)) ? 5'd0 : write_pointer + 5'd1;
        pairs_in      <= pairs_in + 6'd1;
      end

      // Drop everything stored and restart at the pair now arriving
      if (restart) begin
        read_pointer <= {write_pointer, 1'b0};
        symbols_out  <= {pairs_in, 1'b0};
      end else if (take) begin
        read_pointer <= (read_pointer == 6'(SYMBOLS - 1)) ? 6'd0 : read_pointer + 6'd1;
        symbols_out  <= symbols_out + 7'd1;
      end

      if (restart) begin
        head_valid <= 1'b0;
      end else if (take) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // Select the pair as an AND-OR of the decoded read pointer, which maps to
  // fewer cells than a binary multiplexer tree
  always_comb begin
    read_pair = '0;
    for (int entry = 0; entry < PAIRS; entry++) begin
      read_pair |= (read_pointer[5:1] == 5'(entry)) ? pairs[entry] : 18'd0;
    end
  end

  // Load the head from either half of the pair, with its blanking-start flags
  assign read_symbol = read_pointer[0] ? read_pair[17:9] : read_pair[8:0];

  always_ff @(posedge clk) begin
    if (take) begin
      head       <= read_symbol;
      head_start <= (read_symbol == BS) || (read_symbol == SR);
      head_sr    <= (read_symbol == SR);
    end
  end

  assign high = (level >= 6'(HIGH_LEVEL));

endmodule
