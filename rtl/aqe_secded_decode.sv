// Hsiao (64,56) correction and detection for one table word.
module aqe_secded_decode
  import aqe_pkg::*;
(
  input  logic [CODE_BITS-1:0] codeword,
  output logic [DATA_BITS-1:0] data,
  output logic                 corrected,
  output logic                 uncorrectable
);

  // Same column order as the encoder.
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

  // SYNDROME
  logic [CODE_BITS-1:0] expected;
  logic [7:0] syndrome;

  aqe_secded_encode recheck (
    .data(codeword[DATA_BITS-1:0]),
    .codeword(expected)
  );

  assign syndrome = expected[CODE_BITS-1:DATA_BITS] ^ codeword[CODE_BITS-1:DATA_BITS];

  // CORRECTION
  logic [DATA_BITS-1:0] flip;
  logic check_bit_error;

  always_comb begin
    for (int index = 0; index < DATA_BITS; index++) begin
      flip[index] = syndrome == COLUMNS[8 * index +: 8];
    end
  end

  assign check_bit_error = (syndrome != '0) && ((syndrome & (syndrome - 8'd1)) == '0);
  assign data = codeword[DATA_BITS-1:0] ^ flip;
  assign corrected = (|flip) || check_bit_error;
  assign uncorrectable = (syndrome != '0) && !corrected;

endmodule
