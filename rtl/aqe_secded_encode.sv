// Hsiao (64,56) check bits for one table word.
module aqe_secded_encode
  import aqe_pkg::*;
(
  input  logic [DATA_BITS-1:0] data,
  output logic [CODE_BITS-1:0] codeword
);

  // Data bit i is covered by the i-th three-of-eight row set in lexicographic order,
  // so every data column has weight three and every row covers 21 data bits.
  function automatic logic [8*DATA_BITS-1:0] column_table();
    int count;
    logic [8*DATA_BITS-1:0] result;
    count = 0;
    result = '0;
    for (int first = 0; first < 8; first++) begin
      for (int second = first + 1; second < 8; second++) begin
        for (int third = second + 1; third < 8; third++) begin
          result[8 * count +: 8] = 8'(1 << first) | 8'(1 << second) | 8'(1 << third);
          count++;
        end
      end
    end
    return result;
  endfunction

  localparam logic [8*DATA_BITS-1:0] COLUMNS = column_table();

  // CHECK BITS
  logic [7:0] check;

  always_comb begin
    check = '0;
    for (int row = 0; row < 8; row++) begin
      for (int index = 0; index < DATA_BITS; index++) begin
        if (COLUMNS[8 * index + row]) begin
          check[row] = check[row] ^ data[index];
        end
      end
    end
  end

  assign codeword = {check, data};

endmodule
