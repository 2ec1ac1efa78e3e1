module lofa_lru_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             enable,
  output logic [WIDTH-1:0] grant
);

  localparam int PAIRS = WIDTH * (WIDTH - 1) / 2;

  // order holds one bit per pair i < j, set while i was granted less recently than j
  logic [PAIRS-1:0]            order;
  logic [PAIRS-1:0]            order_next;
  logic [WIDTH-1:0][WIDTH-1:0] first;
  logic [WIDTH-1:0]            winner;

  function automatic int pair(input int i, input int j);
    return i * WIDTH - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      for (int j = 0; j < WIDTH; j++) begin
        if (i < j)
          first[i][j] = order[pair(i, j)];
        else if (i > j)
          first[i][j] = !order[pair(j, i)];
        else
          first[i][j] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      winner[i] = request[i];
      for (int j = 0; j < WIDTH; j++)
        if (j != i)
          winner[i] = winner[i] & (!request[j] | first[i][j]);
    end
  end

  assign grant = winner & {WIDTH{enable}};

  // the granted requester moves behind every other one
  always_comb begin
    order_next = order;
    for (int i = 0; i < WIDTH; i++) begin
      for (int j = i + 1; j < WIDTH; j++) begin
        if (grant[i])
          order_next[pair(i, j)] = 1'b0;
        else if (grant[j])
          order_next[pair(i, j)] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      order <= '1;
    else
      order <= order_next;
  end

endmodule
