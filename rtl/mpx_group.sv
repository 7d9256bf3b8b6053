// SPAD group column

module mpx_group #(
  parameter int unsigned WINDOW_BINS = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0][3:0] bin_in,
  input  logic [3:0]      spad_enable,
  input  logic [3:0][5:0] holdoff_after,
  input  logic [2:0]      holdoff_over,
  input  logic            first,
  input  logic            gated,
  input  logic [1:0]      read_select,
  output logic [3:0]      in_window,
  output logic [4:0]      pass_count,
  output logic [9:0]      ambient
);

  logic [3:0][3:0] bin_q;
  logic [3:0][3:0] pass;
  logic [3:0][2:0] spad_passes;
  logic [3:0][9:0] spad_ambient;
  logic [3:0]      fire;
  logic [4:0]      pass_count_next;

  // Register the frame, bin-major like the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_q <= '0;
    end else begin
      bin_q <= bin_in;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_spad
    logic [3:0] pulse;

    // Gather the four bins of one SPAD
    for (genvar b = 0; b < 4; b++) begin : gen_bin
      assign pulse[b] = bin_q[b][i];
    end

    mpx_deadtime u_deadtime (
      .clk           (clk),
      .rst_n         (rst_n),
      .pulse         (pulse),
      .enable        (spad_enable[i]),
      .holdoff_after (holdoff_after),
      .holdoff_over  (holdoff_over),
      .pass          (pass[i])
    );

    // Count the passes of the frame
    assign spad_passes[i] = ({2'd0, pass[i][0]} + {2'd0, pass[i][1]}) + ({2'd0, pass[i][2]} + {2'd0, pass[i][3]});

    mpx_ambient_counter u_ambient (
      .clk    (clk),
      .rst_n  (rst_n),
      .passes (spad_passes[i]),
      .first  (first),
      .gated  (gated),
      .count  (spad_ambient[i])
    );
  end

  // OR the four SPADs bin by bin
  for (genvar b = 0; b < 4; b++) begin : gen_bin
    assign fire[b] = pass[0][b] | pass[1][b] | pass[2][b] | pass[3][b];
  end

  mpx_window #(
    .WINDOW_BINS (WINDOW_BINS)
  ) u_window (
    .clk       (clk),
    .rst_n     (rst_n),
    .fire      (fire),
    .in_window (in_window)
  );

  // Count the passes of the group
  assign pass_count_next = ({2'd0, spad_passes[0]} + {2'd0, spad_passes[1]}) + ({2'd0, spad_passes[2]} + {2'd0, spad_passes[3]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count <= '0;
    end else begin
      pass_count <= pass_count_next;
    end
  end

  // Select one SPAD for a register read
  assign ambient = spad_ambient[read_select];

endmodule
