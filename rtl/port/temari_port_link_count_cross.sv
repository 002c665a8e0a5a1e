module temari_port_link_count_cross #(
  parameter int WIDTH = 6,
  parameter int STAGES = 2
) (
  input  logic             source_clk,
  input  logic             source_rst,
  input  logic [WIDTH-1:0] source_count,

  input  logic             destination_clk,
  input  logic             destination_rst,
  output logic [WIDTH-1:0] destination_count
);

  logic [WIDTH-1:0] step;
  logic [WIDTH-1:0] step_next;
  logic [WIDTH-1:0] gray;
  logic [WIDTH-1:0] gray_at_destination;

  // the crossing moves one count per source cycle, so its gray code changes
  // in one bit at a time however far the source count jumps
  assign step_next = step + WIDTH'(1);

  always_ff @(posedge source_clk) begin
    if (source_rst) begin
      step <= '0;
      gray <= '0;
    end else if (step != source_count) begin
      step <= step_next;
      gray <= step_next ^ (step_next >> 1);
    end
  end

  temari_sync #(.WIDTH(WIDTH), .STAGES(STAGES)) u_sync_gray (
    .clk(destination_clk),
    .rst(destination_rst),
    .d(gray),
    .q(gray_at_destination)
  );

  always_comb begin
    destination_count[WIDTH-1] = gray_at_destination[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      destination_count[i] = destination_count[i+1] ^ gray_at_destination[i];
    end
  end

endmodule
