// Committed tail advance over the run of filled slots at the bottom of a bitmap.
module aqe_bank_advance
  import aqe_pkg::*;
(
  input  logic [PTR_BITS-1:0]     ctail,
  input  logic [WINDOW_SLOTS-1:0] bitmap,
  output logic [PTR_BITS-1:0]     next_ctail,
  output logic [WINDOW_SLOTS-1:0] next_bitmap
);

  // RUN LENGTH
  logic [2:0] run;

  always_comb begin
    run = 3'd0;
    for (int step = 0; step < MAX_COMMIT_STEP; step++) begin
      if (bitmap[step] && (run == 3'(step))) begin
        run = 3'(step + 1);
      end
    end
  end

  // SHIFT
  assign next_ctail = ctail + PTR_BITS'(run);
  assign next_bitmap = bitmap >> run;

endmodule
