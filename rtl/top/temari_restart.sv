module temari_restart (
  input  logic       core_clk,
  input  logic       core_rst,

  input  logic [3:0] peer_valid,
  input  logic [3:0] peer_rnum [4],
  input  logic [3:0] peer_prop,

  output logic [3:0] rnum,
  output logic       propose,
  output logic       flush,
  output logic       restart
);

  // effects of one row
  typedef enum logic [2:0] {
    NUMBER_KEEP,
    NUMBER_FIRST,
    NUMBER_TAKE,
    NUMBER_NEXT,
    NUMBER_PASS
  } number_t;

  typedef enum logic [1:0] {
    PROPOSE_KEEP,
    PROPOSE_SET,
    PROPOSE_CLEAR
  } propose_t;

  typedef enum logic [1:0] {
    HEARD_KEEP,
    HEARD_SET,
    HEARD_CLEAR
  } heard_t;

  typedef struct packed {
    number_t  number;
    propose_t propose;
    heard_t   heard;
    logic     window;
    logic     flush;
  } action_t;

  localparam action_t NONE = '{NUMBER_KEEP, PROPOSE_KEEP, HEARD_KEEP, 1'b0, 1'b0};

  // pending report per port; a newer report replaces an older one, as a
  // training flit lost on the link would
  logic [3:0] pending;
  logic [3:0] pending_rnum [4];
  logic [3:0] pending_prop;
  logic [1:0] turn;
  logic [3:0] serve;
  logic       serve_any;
  logic [1:0] serve_port;

  always_comb begin
    serve = '0;
    serve_any = 1'b0;
    serve_port = turn;
    for (int step = 0; step < 4; step++) begin
      if (!serve_any && pending[2'(turn + 2'(step))]) begin
        serve_any = 1'b1;
        serve_port = 2'(turn + 2'(step));
      end
    end
    if (serve_any) begin
      serve[serve_port] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pending <= '0;
      pending_prop <= '0;
      turn <= '0;
      for (int p = 0; p < 4; p++) begin
        pending_rnum[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (peer_valid[p]) begin
          pending[p] <= 1'b1;
          pending_rnum[p] <= peer_rnum[p];
          pending_prop[p] <= peer_prop[p];
        end else if (serve[p]) begin
          pending[p] <= 1'b0;
        end
      end
      if (serve_any) begin
        turn <= serve_port + 2'd1;
      end
    end
  end

  // report under evaluation
  logic       report_valid;
  logic [1:0] report_port;
  logic [3:0] report_rnum;
  logic       report_prop;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      report_valid <= 1'b0;
      report_port <= '0;
      report_rnum <= '0;
      report_prop <= 1'b0;
    end else begin
      report_valid <= serve_any;
      report_port <= serve_port;
      report_rnum <= pending_rnum[serve_port];
      report_prop <= pending_prop[serve_port];
    end
  end

  // die state
  logic [3:0] heard;
  logic [3:0] number_next;
  logic [3:0] sibling_next;
  logic [3:0] sibling_ahead;
  logic [3:0] sibling_behind;
  logic       fresh;
  logic       sibling_zero;
  logic       sibling_same;
  logic       sibling_newer;
  logic [6:0] case_key;
  action_t    action;

  assign number_next = (rnum == 4'd15) ? 4'd2 : rnum + 4'd1;
  assign sibling_next = (report_rnum == 4'd15) ? 4'd2 : report_rnum + 4'd1;
  assign fresh = (rnum == 4'd0);
  assign sibling_zero = (report_rnum == 4'd0);
  assign sibling_same = (report_rnum == rnum);

  // 1 is the fresh pair's number and older than any other; next() runs over
  // 2 to 15, in serial order: newer when (h - g) mod 14 is 1 to 6
  assign sibling_ahead = report_rnum - rnum;
  assign sibling_behind = rnum - report_rnum;
  assign sibling_newer = !fresh && !sibling_zero && (report_rnum != 4'd1)
    && ((rnum == 4'd1) || ((report_rnum > rnum) ? (sibling_ahead <= 4'd6) : (sibling_behind >= 4'd8)));

  assign case_key = {fresh, sibling_zero, sibling_same, sibling_newer, report_prop, propose, heard[report_port]};

  // restart table, one row per case; rows do not overlap
  // key: fresh, h = 0, h = g, h newer than g, hp, propose, heard[p]
  // action: number, propose, heard, window restart, link flush
  // an adopted number leaves heard[p] clear, because the proposal can be a
  // flit sent before the sibling's last reset
  always_comb begin
    casez (case_key)
      7'b1_1_?_?_?_?_?: action = '{NUMBER_FIRST, PROPOSE_SET, HEARD_KEEP, 1'b0, 1'b0};
      7'b1_0_?_?_1_?_?: action = '{NUMBER_TAKE, PROPOSE_CLEAR, HEARD_SET, 1'b0, 1'b0};
      7'b1_0_?_?_0_?_?: action = NONE;
      7'b0_0_1_?_?_?_?: action = '{NUMBER_KEEP, PROPOSE_CLEAR, HEARD_SET, 1'b0, 1'b0};
      7'b0_1_0_?_?_1_?: action = NONE;
      7'b0_1_0_?_?_0_1: action = '{NUMBER_NEXT, PROPOSE_SET, HEARD_CLEAR, 1'b1, 1'b1};
      7'b0_1_0_?_?_0_0: action = NONE;
      7'b0_0_0_1_1_?_?: action = '{NUMBER_TAKE, PROPOSE_SET, HEARD_CLEAR, 1'b1, 1'b1};
      7'b0_0_0_1_0_1_?: action = '{NUMBER_PASS, PROPOSE_SET, HEARD_CLEAR, 1'b1, 1'b1};
      default: action = NONE;
    endcase
    if (!report_valid) begin
      action = NONE;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rnum <= 4'd0;
      propose <= 1'b0;
      heard <= '0;
      flush <= 1'b0;
      restart <= 1'b0;
    end else begin
      case (action.number)
        NUMBER_FIRST: rnum <= 4'd1;
        NUMBER_TAKE: rnum <= report_rnum;
        NUMBER_NEXT: rnum <= number_next;
        NUMBER_PASS: rnum <= sibling_next;
        default: rnum <= rnum;
      endcase
      case (action.propose)
        PROPOSE_SET: propose <= 1'b1;
        PROPOSE_CLEAR: propose <= 1'b0;
        default: propose <= propose;
      endcase
      case (action.heard)
        HEARD_SET: heard[report_port] <= 1'b1;
        HEARD_CLEAR: heard <= '0;
        default: heard <= heard;
      endcase
      flush <= action.flush;
      restart <= action.window;
    end
  end

endmodule
