// Extrinsic crossbar

module tcd_crossbar
  import tcd_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     constituent,

  // engine a priori reads
  input  logic [1:0]                               apriori_read,
  input  logic [1:0][8:0]                          apriori_offset,
  output logic [1:0][4*EXTRINSIC_BITS-1:0]         apriori_data,

  // engine extrinsic writes
  input  logic [1:0]                               extrinsic_write,
  input  logic [1:0][8:0]                          extrinsic_offset,
  input  logic [1:0][EXTRINSIC_WORD_BITS-1:0]      extrinsic_data,

  // output unit reads
  input  logic                                     output_read,
  input  logic [9:0]                               output_position,
  output logic [1:0]                               output_decision,

  // extrinsic RAM ports
  output logic [1:0]                               ram_read,
  output logic [8:0]                               ram_read_address,
  input  logic [1:0][EXTRINSIC_WORD_BITS-1:0]      ram_read_data,
  output logic [1:0]                               ram_write,
  output logic [8:0]                               ram_write_address,
  output logic [1:0][EXTRINSIC_WORD_BITS-1:0]      ram_write_data
);

  logic [8:0] read_offset;
  logic [9:0] read_permuted;
  logic       engine_read;
  logic       read_swap;
  logic [2:0] read_swap_delay;
  logic [8:0] read_address_next;

  logic [8:0] write_offset;
  logic [9:0] write_permuted;
  logic       write_swap;

  // use the offset of an engine that reads, as both carry the same one
  assign read_offset = apriori_read[0] ? apriori_offset[0] : apriori_offset[1];
  assign engine_read = |apriori_read;

  tcd_interleaver u_read_interleaver (
    .position    ({1'b0, read_offset}),
    .interleaved (read_permuted)
  );

  // send engine 0 to RAM pi(t)[9] in constituent 1, and the output to its bank
  always_comb begin
    if (output_read) begin
      read_address_next = output_position[8:0];
      read_swap = output_position[9];
    end else if (constituent) begin
      read_address_next = read_permuted[8:0];
      read_swap = read_permuted[9];
    end else begin
      read_address_next = read_offset;
      read_swap = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_read <= '0;
    end else begin
      ram_read[0] <= engine_read | (output_read & ~output_position[9]);
      ram_read[1] <= engine_read | (output_read & output_position[9]);
    end
  end

  // delay the route select to the captured data, three cycles after the request
  always_ff @(posedge clk) begin
    ram_read_address <= read_address_next;
    read_swap_delay <= {read_swap_delay[1:0], read_swap};
  end

  // return the captured words
  always_comb begin
    if (read_swap_delay[2]) begin
      apriori_data[0] = ram_read_data[1][4*EXTRINSIC_BITS-1:0];
      apriori_data[1] = ram_read_data[0][4*EXTRINSIC_BITS-1:0];
      output_decision = ram_read_data[1][DECISION_LSB +: 2];
    end else begin
      apriori_data[0] = ram_read_data[0][4*EXTRINSIC_BITS-1:0];
      apriori_data[1] = ram_read_data[1][4*EXTRINSIC_BITS-1:0];
      output_decision = ram_read_data[0][DECISION_LSB +: 2];
    end
  end

  // permute the write offset the same way
  assign write_offset = extrinsic_write[0] ? extrinsic_offset[0] : extrinsic_offset[1];

  tcd_interleaver u_write_interleaver (
    .position    ({1'b0, write_offset}),
    .interleaved (write_permuted)
  );

  assign write_swap = constituent & write_permuted[9];

  // register each write at the RAM pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_write <= '0;
    end else if (write_swap) begin
      ram_write[0] <= extrinsic_write[1];
      ram_write[1] <= extrinsic_write[0];
    end else begin
      ram_write[0] <= extrinsic_write[0];
      ram_write[1] <= extrinsic_write[1];
    end
  end

  always_ff @(posedge clk) begin
    if (constituent) begin
      ram_write_address <= write_permuted[8:0];
    end else begin
      ram_write_address <= write_offset;
    end
    if (write_swap) begin
      ram_write_data[0] <= extrinsic_data[1];
      ram_write_data[1] <= extrinsic_data[0];
    end else begin
      ram_write_data[0] <= extrinsic_data[0];
      ram_write_data[1] <= extrinsic_data[1];
    end
  end

  // check that both engines keep to one schedule
  always @(posedge clk) begin
    if (rst_n && apriori_read[0] && apriori_read[1]) begin
      assert (apriori_offset[0] == apriori_offset[1]);
    end
    if (rst_n && extrinsic_write[0] && extrinsic_write[1]) begin
      assert (extrinsic_offset[0] == extrinsic_offset[1]);
    end
    if (rst_n && output_read) begin
      assert (!engine_read);
    end
  end

endmodule
