// Radix-4 add-compare-select

module tcd_acs (
  input  logic [3:0][8:0] metric,
  input  logic [3:0][6:0] gamma,
  output logic [8:0]      result
);

  logic [3:0][8:0] candidate;
  logic [8:0] difference_01;
  logic [8:0] difference_02;
  logic [8:0] difference_03;
  logic [8:0] difference_12;
  logic [8:0] difference_13;
  logic [8:0] difference_23;
  logic wins_01;
  logic wins_02;
  logic wins_03;
  logic wins_12;
  logic wins_13;
  logic wins_23;
  logic [3:0] select;

  // add branch metrics
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      candidate[i] = metric[i] - 9'(gamma[i]);
    end
  end

  // compare all pairs modulo 512
  assign difference_01 = metric[0] - 9'(gamma[0]) - metric[1] + 9'(gamma[1]);
  assign difference_02 = metric[0] - 9'(gamma[0]) - metric[2] + 9'(gamma[2]);
  assign difference_03 = metric[0] - 9'(gamma[0]) - metric[3] + 9'(gamma[3]);
  assign difference_12 = metric[1] - 9'(gamma[1]) - metric[2] + 9'(gamma[2]);
  assign difference_13 = metric[1] - 9'(gamma[1]) - metric[3] + 9'(gamma[3]);
  assign difference_23 = metric[2] - 9'(gamma[2]) - metric[3] + 9'(gamma[3]);

  assign wins_01 = ~difference_01[8];
  assign wins_02 = ~difference_02[8];
  assign wins_03 = ~difference_03[8];
  assign wins_12 = ~difference_12[8];
  assign wins_13 = ~difference_13[8];
  assign wins_23 = ~difference_23[8];

  // pick the first largest candidate
  assign select[0] = wins_01 & wins_02 & wins_03;
  assign select[1] = ~wins_01 & wins_12 & wins_13;
  assign select[2] = ~wins_02 & ~wins_12 & wins_23;
  assign select[3] = ~wins_03 & ~wins_13 & ~wins_23;

  always_comb begin
    result = '0;
    for (int i = 0; i < 4; i++) begin
      result = result | (candidate[i] & {9{select[i]}});
    end
  end

endmodule
