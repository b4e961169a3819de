// Lowest set bit of a request vector as a one-hot grant, in two levels of 16-bit groups
module iqe_first_set #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic             any
);

  localparam int GROUP = 16;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;
  localparam int PADDED = GROUPS * GROUP;

  logic [PADDED-1:0] padded;
  logic [PADDED-1:0] local_grant;
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_below;

  assign padded = PADDED'(request);

  // Prefix OR inside each group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP-1:0] level [5];

    assign level[0] = padded[g*GROUP +: GROUP];

    for (genvar l = 0; l < 4; l++) begin : g_level
      for (genvar b = 0; b < GROUP; b++) begin : g_bit
        if ((b >> l) % 2 == 1) begin : g_merge
          assign level[l+1][b] = level[l][b] | level[l][(b >> (l + 1) << (l + 1)) + (1 << l) - 1];
        end else begin : g_pass
          assign level[l+1][b] = level[l][b];
        end
      end
    end

    assign local_grant[g*GROUP] = level[0][0];
    for (genvar b = 1; b < GROUP; b++) begin : g_grant
      assign local_grant[g*GROUP + b] = level[0][b] & ~level[4][b-1];
    end

    assign group_any[g] = level[4][GROUP-1];

    if (g == 0) begin : g_first
      assign group_below[g] = 1'b0;
    end else begin : g_later
      assign group_below[g] = |group_any[g-1:0];
    end
  end

  // Groups above the first with a request are masked
  for (genvar i = 0; i < WIDTH; i++) begin : g_out
    assign grant[i] = local_grant[i] & ~group_below[i / GROUP];
  end

  assign any = |group_any;

endmodule
