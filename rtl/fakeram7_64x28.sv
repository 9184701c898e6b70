module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] memory [64];

  // an unknown address or write enable spoils every word, as in the kit's models
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int word = 0; word < 64; word++) begin
          memory[word] <= 'x;
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  // a cycle without ce_in leaves the output unknown
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
