module bms_intake #(
  parameter int EVICTION_DEPTH = 4
) (
  input  logic                               clk,
  input  logic                               reset_l2,
  input  logic                               scan_en,
  input  logic                               init_done,

  input  logic                               ev_valid,
  output logic                               ev_ready,
  input  logic [511:0]                       ev_line,
  input  logic [9:0]                         ev_set,
  input  logic [3:0]                         ev_way,

  input  logic                               inv_valid,
  output logic                               inv_ready,
  input  logic [9:0]                         inv_set,
  input  logic [3:0]                         inv_way,

  input  logic                               pop,
  output logic                               head_valid,
  output logic                               head_kind,
  output logic [9:0]                         head_set,
  output logic [3:0]                         head_way,
  output logic [511:0]                       head_line,

  output logic [EVICTION_DEPTH-1:0]          entry_valid,
  output logic [EVICTION_DEPTH-1:0][9:0]     entry_set,
  output logic [EVICTION_DEPTH-1:0][3:0]     entry_way
);

  localparam int COUNT_WIDTH = $clog2(EVICTION_DEPTH + 1);

  logic                             ready;
  logic                             ev_push;
  logic                             inv_push;
  logic [EVICTION_DEPTH-1:0]        head;
  logic [EVICTION_DEPTH-1:0]        tail;
  logic [EVICTION_DEPTH-1:0]        after_tail;
  logic [EVICTION_DEPTH-1:0]        second_after_tail;
  logic [EVICTION_DEPTH-1:0]        after_head;
  logic [EVICTION_DEPTH-1:0]        ev_load;
  logic [EVICTION_DEPTH-1:0]        inv_load;
  logic [EVICTION_DEPTH-1:0]        entry_kind;
  logic [511:0]                     head_part [EVICTION_DEPTH];
  logic [COUNT_WIDTH-1:0]           count;
  logic [COUNT_WIDTH-1:0]           count_next;

  assign ev_push = ev_valid & ready;
  assign inv_push = inv_valid & ready;

  // entries written at this edge, eviction first
  assign after_tail = {tail[EVICTION_DEPTH-2:0], tail[EVICTION_DEPTH-1]};
  assign second_after_tail = {after_tail[EVICTION_DEPTH-2:0], after_tail[EVICTION_DEPTH-1]};
  assign after_head = {head[EVICTION_DEPTH-2:0], head[EVICTION_DEPTH-1]};
  assign ev_load = ev_push ? tail : '0;
  assign inv_load = !inv_push ? '0 : ev_push ? after_tail : tail;

  // pointers and occupancy
  assign count_next = count + COUNT_WIDTH'(ev_push) + COUNT_WIDTH'(inv_push) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (reset_l2) begin
      head <= EVICTION_DEPTH'(1);
      tail <= EVICTION_DEPTH'(1);
      count <= '0;
      entry_valid <= '0;
      ready <= 1'b0;
    end else begin
      if (pop) begin
        head <= after_head;
      end
      if (ev_push & inv_push) begin
        tail <= second_after_tail;
      end else if (ev_push | inv_push) begin
        tail <= after_tail;
      end
      count <= count_next;
      entry_valid <= (entry_valid & ~(pop ? head : '0)) | ev_load | inv_load;
      ready <= init_done & (count_next <= COUNT_WIDTH'(EVICTION_DEPTH - 2));
    end
  end

  // The synchronized reset acts at the next edge, so the readies fall with
  // it one edge ahead of the ready register. A push at that edge is undone
  // by the reset.
  assign ev_ready = ready & !reset_l2;
  assign inv_ready = ready & !reset_l2;

  // entry kind, set and way
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < EVICTION_DEPTH; entry++) begin
      if (ev_load[entry]) begin
        entry_kind[entry] <= 1'b0;
        entry_set[entry] <= ev_set;
        entry_way[entry] <= ev_way;
      end else if (inv_load[entry]) begin
        entry_kind[entry] <= 1'b1;
        entry_set[entry] <= inv_set;
        entry_way[entry] <= inv_way;
      end
    end
  end

  // line registers, loaded by evictions only
  for (genvar entry = 0; entry < EVICTION_DEPTH; entry++) begin : g_entry
    logic         line_clk;
    logic [511:0] line;

    bms_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (ev_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line <= ev_line;
    end

    assign head_part[entry] = line & {512{head[entry]}};
  end

  // head select
  always_comb begin
    head_valid = |(entry_valid & head);
    head_kind = |(entry_kind & head);
    head_set = '0;
    head_way = '0;
    head_line = '0;
    for (int entry = 0; entry < EVICTION_DEPTH; entry++) begin
      head_set = head_set | (entry_set[entry] & {10{head[entry]}});
      head_way = head_way | (entry_way[entry] & {4{head[entry]}});
      head_line = head_line | head_part[entry];
    end
  end

endmodule
