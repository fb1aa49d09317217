// Soft output

module tcd_soft_output (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            valid,
  input  logic            last,
  input  logic [8:0]      offset,
  input  logic [7:1][8:0] alpha,
  input  logic [7:1][8:0] beta,
  input  logic [7:0][6:0] gamma,
  output logic            extrinsic_write,
  output logic [8:0]      extrinsic_offset,
  output logic [29:0]     extrinsic_data,
  output logic            done
);

  // successor of state s under value d
  function automatic int successor(int s, int d);
    return ((s & 1) << 2) | ((((s >> 2) & 1) ^ ((d >> 1) & 1)) << 1) | (((s >> 1) & 1) ^ (d & 1));
  endfunction

  function automatic logic signed [9:0] larger(logic signed [9:0] a, logic signed [9:0] b);
    return (a >= b) ? a : b;
  endfunction

  // stage 2: transition sums without the branch metric, first pairwise max
  logic signed [8:0] alpha_difference [8];
  logic signed [8:0] beta_difference [8];
  logic signed [9:0] transition [8][4];
  logic signed [9:0] pair_max_next [4][2][2];
  logic signed [9:0] pair_max [4][2][2];
  logic [7:0][6:0] gamma_2;
  logic valid_2;
  logic last_2;
  logic [8:0] offset_2;

  // stage 3: best transition per value and parity, with its branch metric
  logic signed [9:0] candidate_next [4][2];
  logic signed [9:0] candidate [4][2];
  logic [7:0] gamma_triple_next [4];
  logic [7:0] gamma_triple [4];
  logic valid_3;
  logic last_3;
  logic [8:0] offset_3;

  // stage 4: a posteriori and scaled extrinsic values
  logic signed [9:0] posterior_next [4];
  logic signed [9:0] posterior [4];
  logic signed [10:0] scaled_next [4];
  logic signed [10:0] scaled [4];
  logic [8:0] offset_4;

  // stage 5: decision, normalization, saturation
  logic signed [11:0] spacing [4][4];
  logic [3:0] largest;
  logic [3:1] decided;
  logic [1:0] decision;
  logic [6:0] extrinsic [4];

  // fill in state 0, the reference of both vectors
  always_comb begin
    alpha_difference[0] = '0;
    beta_difference[0] = '0;
    for (int s = 1; s < 8; s++) begin
      alpha_difference[s] = alpha[s];
      beta_difference[s] = beta[s];
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int d = 0; d < 4; d++) begin
        transition[s][d] = 10'(alpha_difference[s]) + 10'(beta_difference[successor(s, d)]);
      end
    end
  end

  // take pairwise maxima over the states that leave with parity p: p, p + 2, p + 4, p + 6
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      for (int p = 0; p < 2; p++) begin
        pair_max_next[d][p][0] = larger(transition[p][d], transition[p + 2][d]);
        pair_max_next[d][p][1] = larger(transition[p + 4][d], transition[p + 6][d]);
      end
    end
  end

  always_ff @(posedge clk) begin
    pair_max <= pair_max_next;
    gamma_2 <= gamma;
    offset_2 <= offset;
  end

  // subtract the branch metric magnitude of each value and parity
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      for (int p = 0; p < 2; p++) begin
        candidate_next[d][p] = larger(pair_max[d][p][0], pair_max[d][p][1]) - 10'(gamma_2[2 * d + p]);
      end
    end
  end

  // triple the smaller magnitude, which is minus the largest branch metric
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      if (gamma_2[2 * d] < gamma_2[2 * d + 1]) begin
        gamma_triple_next[d] = 8'(gamma_2[2 * d]) * 8'd3;
      end else begin
        gamma_triple_next[d] = 8'(gamma_2[2 * d + 1]) * 8'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate <= candidate_next;
    gamma_triple <= gamma_triple_next;
    offset_3 <= offset_2;
  end

  // form L(d) and 3 E(d), where E(d) is L(d) minus the largest branch metric
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      posterior_next[d] = larger(candidate[d][0], candidate[d][1]);
      scaled_next[d] = 11'(posterior_next[d]) * 11'sd3 + 11'(gamma_triple[d]);
    end
  end

  always_ff @(posedge clk) begin
    posterior <= posterior_next;
    scaled <= scaled_next;
    offset_4 <= offset_3;
  end

  // subtract all pairs of scaled extrinsics
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      for (int other = 0; other < 4; other++) begin
        spacing[d][other] = 12'(scaled[d]) - 12'(scaled[other]);
      end
    end
  end

  // find the first value with the largest extrinsic
  assign largest[0] = ~spacing[0][1][11] & ~spacing[0][2][11] & ~spacing[0][3][11];
  assign largest[1] = spacing[0][1][11] & ~spacing[1][2][11] & ~spacing[1][3][11];
  assign largest[2] = spacing[0][2][11] & spacing[1][2][11] & ~spacing[2][3][11];
  assign largest[3] = spacing[0][3][11] & spacing[1][3][11] & spacing[2][3][11];

  // Normalize, scale by 3/4 toward minus infinity and saturate at -64. The
  // difference to the largest value is at most zero, and above -257 exactly
  // when its bits 11 to 8 are all equal.
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      extrinsic[d] = '0;
      for (int other = 0; other < 4; other++) begin
        if (largest[other] && other != d) begin
          if (spacing[d][other][11:8] == 4'b1111 || spacing[d][other][11:8] == 4'b0000) begin
            extrinsic[d] = extrinsic[d] | spacing[d][other][8:2];
          end else begin
            extrinsic[d] = extrinsic[d] | 7'b1000000;
          end
        end
      end
    end
  end

  // decide on the first value with the largest a posteriori
  assign decided[1] = (posterior[1] > posterior[0]) & (posterior[1] >= posterior[2]) & (posterior[1] >= posterior[3]);
  assign decided[2] = (posterior[2] > posterior[0]) & (posterior[2] > posterior[1]) & (posterior[2] >= posterior[3]);
  assign decided[3] = (posterior[3] > posterior[0]) & (posterior[3] > posterior[1]) & (posterior[3] > posterior[2]);

  assign decision[0] = decided[1] | decided[3];
  assign decision[1] = decided[2] | decided[3];

  assign extrinsic_data = {decision, extrinsic[3], extrinsic[2], extrinsic[1], extrinsic[0]};
  assign extrinsic_offset = offset_4;

  // valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      last_2 <= 1'b0;
      valid_3 <= 1'b0;
      last_3 <= 1'b0;
      extrinsic_write <= 1'b0;
      done <= 1'b0;
    end else begin
      valid_2 <= valid;
      last_2 <= valid & last;
      valid_3 <= valid_2;
      last_3 <= last_2;
      extrinsic_write <= valid_3;
      done <= last_3;
    end
  end

endmodule
