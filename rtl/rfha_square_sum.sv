// Sum of two squares in carry-save rows
module rfha_square_sum #(
  parameter int OUTPUTS = 6
) (
  input  logic [3:0][15:0]         first,
  input  logic [3:0][15:0]         second,
  input  logic [31:0]              constant,
  output logic [OUTPUTS-1:0][31:0] reduced
);

  // Each square takes only the products a_i a_j with i <= j, the cross terms
  // counted twice by their position. Index m holds a_m, then a_m a_j for
  // m < j < 15 and the inverted a_m a_15, over columns 2m to m + 16, so
  // index m + 9 fits beside index m and nine rows hold a square. The
  // inverted sign products need 2^16 - 2^31 per square, and the two
  // squares need 2^17 modulo 2^32, which the constant row carries.
  // Each operand comes as four register copies, so that no copy drives
  // more than eight products: copy 0 gives a_m for j < 8 and a_m itself,
  // copy 1 gives a_m for j >= 8, copy 2 gives a_j for m < 8, and copy 3
  // gives a_j for m >= 8.
  localparam int SQUARE_ROWS = 9;

  function automatic logic [SQUARE_ROWS-1:0][31:0] square_rows(input logic [3:0][15:0] copies);
    logic [SQUARE_ROWS-1:0][31:0] rows;
    rows = '0;
    for (int m = 0; m < 15; m++) begin
      rows[m % SQUARE_ROWS][2*m] = copies[0][m];
      for (int j = m + 1; j < 15; j++) begin
        rows[m % SQUARE_ROWS][m+j+1] = copies[j < 8 ? 0 : 1][m] & copies[m < 8 ? 2 : 3][j];
      end
      rows[m % SQUARE_ROWS][m+16] = ~(copies[1][m] & copies[m < 8 ? 2 : 3][15]);
    end
    rows[15 % SQUARE_ROWS][30] = copies[0][15];
    return rows;
  endfunction

  // Constant row last, so that it joins at the second level
  logic [2*SQUARE_ROWS:0][31:0] rows;

  assign rows = {constant, square_rows(second), square_rows(first)};

  rfha_compressor #(.WIDTH(32), .INPUTS(2 * SQUARE_ROWS + 1), .OUTPUTS(OUTPUTS)) u_rows (
    .rows    (rows),
    .reduced (reduced)
  );

endmodule
