// Window count and threshold

module mpx_coincidence (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][15:0] in_window,
  input  logic [3:0]       k_minus_1,
  input  logic             gated,
  output logic [3:0][4:0]  window_count,
  output logic [3:0]       qualify
);

  logic [3:0][4:0] window_count_next;
  logic [3:0]      qualify_next;

  for (genvar b = 0; b < 4; b++) begin : gen_bin
    logic [7:0][1:0] pair;
    logic [3:0][2:0] quad;
    logic [1:0][3:0] octet;

    // Add the window flags as a balanced tree
    for (genvar p = 0; p < 8; p++) begin : gen_pair
      assign pair[p] = {1'b0, in_window[b][2*p]} + {1'b0, in_window[b][2*p+1]};
    end

    for (genvar q = 0; q < 4; q++) begin : gen_quad
      assign quad[q] = {1'b0, pair[2*q]} + {1'b0, pair[2*q+1]};
    end

    for (genvar o = 0; o < 2; o++) begin : gen_octet
      assign octet[o] = {1'b0, quad[2*o]} + {1'b0, quad[2*o+1]};
    end

    assign window_count_next[b] = {1'b0, octet[0]} + {1'b0, octet[1]};

    // Qualify against k in gated frames
    assign qualify_next[b] = gated & (window_count_next[b] > {1'b0, k_minus_1});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
      qualify      <= '0;
    end else begin
      window_count <= window_count_next;
      qualify      <= qualify_next;
    end
  end

endmodule
