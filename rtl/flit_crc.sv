// Flit CRC check, one beat a cycle through two XOR stages.
module flit_crc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [1:0]   beat_index,
  input  logic [255:0] beat_data,
  output logic         verdict_valid,
  output logic         crc_ok
);

  // MATRICES
  // Column j is the remainder change caused by one bit followed by j further
  // bits. Beat bit j is followed by j bits. Remainder bit k acts as a bit
  // followed by 224 + k bits over a whole beat, and by 192 + k bits over the
  // 224 data bits of beat 3. Row i of every matrix is bit i of the columns.
  function automatic logic [255:0] matrix_row(logic [4:0] row);
    logic [31:0] column;
    column = bremen_pkg::CRC_POLY;
    for (int j = 0; j < 256; j++) begin
      matrix_row[j] = column[row];
      column = {column[30:0], 1'b0} ^ (column[31] ? bremen_pkg::CRC_POLY : 32'd0);
    end
  endfunction

  // DATA TERM
  // Beat 3 adds its CRC field in place of the field's own columns. The field
  // then cancels a matching remainder, so a good flit leaves zero and the
  // select sits after the wide XOR tree rather than in front of it.
  logic [31:0] data_term;
  logic        term_valid;
  logic        term_first;
  logic        term_last;
  logic        term_clk;

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (beat_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  for (genvar row = 0; row < 32; row++) begin : g_data_row
    localparam logic [255:0] ROW = matrix_row(5'(row));

    logic data_part;
    logic field_part;

    assign data_part  = ^(beat_data[223:0] & ROW[223:0]);
    assign field_part = beat_index == 2'd3 ? beat_data[224 + row] : ^(beat_data[255:224] & ROW[255:224]);

    always_ff @(posedge term_clk) begin
      data_term[row] <= data_part ^ field_part;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last  <= 1'b0;
    end else begin
      term_valid <= beat_valid;
      term_first <= beat_index == 2'd0;
      term_last  <= beat_index == 2'd3;
    end
  end

  // REMAINDER
  logic [31:0] seed;
  logic [31:0] remainder;
  logic [31:0] next_remainder;
  logic        remainder_clk;

  assign seed = term_first ? 32'hFFFF_FFFF : remainder;

  for (genvar row = 0; row < 32; row++) begin : g_remainder_row
    localparam logic [255:0] ROW = matrix_row(5'(row));

    logic whole_beat;
    logic data_only;

    assign whole_beat = ^(seed & ROW[255:224]);
    assign data_only  = ^(seed & ROW[223:192]);

    assign next_remainder[row] = (term_last ? data_only : whole_beat) ^ data_term[row];
  end

  clock_gate u_remainder_gate (
    .clk         (clk),
    .enable      (term_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (remainder_clk)
  );

  always_ff @(posedge remainder_clk) begin
    if (!rst_n) begin
      remainder <= 32'hFFFF_FFFF;
    end else begin
      remainder <= next_remainder;
    end
  end

  // VERDICT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      crc_ok        <= 1'b0;
    end else begin
      verdict_valid <= term_valid && term_last;
      crc_ok        <= term_valid && term_last && next_remainder == '0;
    end
  end

endmodule
