module pfr_pick (
  input  logic         clk,
  input  logic         reset,
  input  logic [255:0] request,
  input  logic [7:0]   base,
  output logic         found,
  output logic [7:0]   index
);

  logic [15:0] upper_any;
  logic [3:0]  upper_first [16];
  logic [15:0] whole_any;
  logic [3:0]  whole_first [16];

  logic [15:0] upper_any_next;
  logic [3:0]  upper_first_next [16];
  logic [15:0] whole_any_next;
  logic [3:0]  whole_first_next [16];

  logic        found_next;
  logic [7:0]  index_next;

  // first stage: sixteen groups of sixteen, with and without the rotation mask
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic [15:0] group_request;
      logic [15:0] group_upper;
      group_request = request[16*g +: 16];
      if (4'(g) > base[7:4]) begin
        group_upper = group_request;
      end else if (4'(g) == base[7:4]) begin
        group_upper = group_request & ~((16'd1 << base[3:0]) - 16'd1);
      end else begin
        group_upper = 16'd0;
      end
      upper_any_next[g] = |group_upper;
      whole_any_next[g] = |group_request;
      upper_first_next[g] = 4'd0;
      whole_first_next[g] = 4'd0;
      for (int k = 15; k >= 0; k--) begin
        if (group_upper[k]) begin
          upper_first_next[g] = 4'(k);
        end
        if (group_request[k]) begin
          whole_first_next[g] = 4'(k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      upper_any <= 16'd0;
      whole_any <= 16'd0;
    end else begin
      upper_any <= upper_any_next;
      whole_any <= whole_any_next;
    end
    upper_first <= upper_first_next;
    whole_first <= whole_first_next;
  end

  // second stage: first group from the base, else first group from zero
  always_comb begin
    found_next = |whole_any;
    index_next = 8'd0;
    if (|upper_any) begin
      for (int g = 15; g >= 0; g--) begin
        if (upper_any[g]) begin
          index_next = {4'(g), upper_first[g]};
        end
      end
    end else begin
      for (int g = 15; g >= 0; g--) begin
        if (whole_any[g]) begin
          index_next = {4'(g), whole_first[g]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      found <= 1'b0;
    end else begin
      found <= found_next;
    end
    index <= index_next;
  end

endmodule
