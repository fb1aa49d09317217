// Branch metrics

module tcd_branch_metric (
  input  logic            clk,
  input  logic [31:0]     symbol_data,
  input  logic            parity_owned,
  input  logic [27:0]     apriori_data,
  input  logic            zero_apriori,
  output logic [7:0][6:0] gamma,
  output logic [7:0][6:0] gamma_staging
);

  logic [7:0][3:0] distance;
  logic [7:0][3:0] selected_next;
  logic [7:0][3:0] selected;
  logic [3:0][6:0] apriori;
  logic [7:0][6:0] gamma_next;

  // split the symbol word into its eight distances
  always_comb begin
    for (int label = 0; label < 8; label++) begin
      distance[label] = symbol_data[4 * label +: 4];
    end
  end

  // take the parity's own distance or the smaller of the pair
  always_comb begin
    for (int value = 0; value < 4; value++) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (parity_owned) begin
          selected_next[2 * value + parity] = distance[2 * value + parity];
        end else if (distance[2 * value] < distance[2 * value + 1]) begin
          selected_next[2 * value + parity] = distance[2 * value];
        end else begin
          selected_next[2 * value + parity] = distance[2 * value + 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    selected <= selected_next;
  end

  // force the a priori to zero in the first half-iteration
  always_comb begin
    for (int value = 0; value < 4; value++) begin
      apriori[value] = apriori_data[7 * value +: 7] & {7{~zero_apriori}};
    end
  end

  // subtract the a priori from the distance, giving a magnitude of 0 to 79
  always_comb begin
    for (int value = 0; value < 4; value++) begin
      for (int parity = 0; parity < 2; parity++) begin
        gamma_next[2 * value + parity] = 7'(selected[2 * value + parity]) - apriori[value];
      end
    end
  end

  always_ff @(posedge clk) begin
    gamma <= gamma_next;
    gamma_staging <= gamma;
  end

endmodule
