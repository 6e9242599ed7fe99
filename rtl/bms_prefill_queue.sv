module bms_prefill_queue (
  input  logic         clk,
  input  logic         reset_l2,
  input  logic         scan_en,
  input  logic         init_done,
  input  logic         hold_limit,
  input  logic         rf_valid,
  output logic         rf_ready,
  input  logic         rq_epoch_changed,
  input  logic         ad_valid,
  input  logic         rd_valid,
  input  logic         ex_valid,
  input  logic [284:0] ex_entry,
  input  logic         ex_overflow,
  input  logic [3:0]   ex_epoch,
  output logic         pf_valid,
  input  logic         pf_ready,
  output logic [284:0] pf_entry,
  output logic         pf_overflow,
  output logic [3:0]   pf_epoch,
  output logic         pf_stale,
  output logic         event_refill,
  output logic         event_beat,
  output logic [3:0]   event_squashed
);

  localparam int QUEUE_DEPTH = 7;
  localparam int BEAT_WIDTH = 290;

  logic                  accept;
  logic                  taken;
  logic                  head_open;
  logic                  head_load;
  logic                  head_kept;
  logic                  queue_waiting;
  logic                  push;
  logic                  pop;
  logic [2:0]            queue_count;
  logic [6:0]            write_select;
  logic [6:0]            read_select;
  logic                  ready;
  logic [3:0]            credits;
  logic [3:0]            credits_next;
  logic [3:0]            cleared_count;
  logic                  head_clk;
  logic [BEAT_WIDTH-1:0] ex_beat;
  logic [BEAT_WIDTH-1:0] head_beat;
  logic [BEAT_WIDTH-1:0] queue_beat [QUEUE_DEPTH];
  logic [BEAT_WIDTH-1:0] oldest_beat;

  assign accept = rf_valid && rf_ready;
  assign taken = pf_valid && pf_ready;
  assign ex_beat = {ex_epoch, ex_overflow, ex_entry};

  // head bypass and queue steering
  // at the clearing edge the ex beat and every queued beat are dropped, so
  // nothing enters the head or the queue
  assign queue_waiting = queue_count != 3'd0;
  assign head_open = !pf_valid || pf_ready;
  assign head_load = !rq_epoch_changed && head_open && (queue_waiting || ex_valid);
  assign head_kept = pf_valid && !pf_ready;
  assign push = !rq_epoch_changed && ex_valid && (queue_waiting || head_kept);
  assign pop = head_load && queue_waiting;

  // queue entries
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : entry
    logic                  entry_clk;
    logic [BEAT_WIDTH-1:0] beat;

    bms_clock_gate entry_gate (
      .clk        (clk),
      .enable     (push && write_select[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= ex_beat;
    end

    assign queue_beat[i] = beat;
  end

  // one-hot positions keep the wide read select shallow
  always_ff @(posedge clk) begin
    if (reset_l2 || rq_epoch_changed) begin
      queue_count <= 3'd0;
      write_select <= 7'd1;
      read_select <= 7'd1;
    end
    else begin
      if (push && !pop)
        queue_count <= queue_count + 3'd1;
      else if (pop && !push)
        queue_count <= queue_count - 3'd1;
      if (push)
        write_select <= {write_select[5:0], write_select[6]};
      if (pop)
        read_select <= {read_select[5:0], read_select[6]};
    end
  end

  always_comb begin
    oldest_beat = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++)
      oldest_beat = oldest_beat | (queue_beat[i] & {BEAT_WIDTH{read_select[i]}});
  end

  // head register
  bms_clock_gate head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_beat <= queue_waiting ? oldest_beat : ex_beat;
  end

  assign pf_entry = head_beat[284:0];
  assign pf_overflow = head_beat[285];
  assign pf_epoch = head_beat[289:286];

  // a head beat that survives a clearing edge is marked stale until taken
  always_ff @(posedge clk) begin
    if (reset_l2) begin
      pf_valid <= 1'b0;
      pf_stale <= 1'b0;
    end
    else begin
      pf_valid <= head_load || head_kept;
      pf_stale <= head_kept && (pf_stale || rq_epoch_changed);
    end
  end

  // credits
  // the reload counts the kept head beat, the request now in ad and a
  // request accepted at this edge
  always_comb begin
    if (rq_epoch_changed)
      credits_next = 4'd7 - {3'd0, head_kept} - {3'd0, accept};
    else if (taken && !accept)
      credits_next = credits + 4'd1;
    else if (accept && !taken)
      credits_next = credits - 4'd1;
    else
      credits_next = credits;
  end

  always_ff @(posedge clk) begin
    if (reset_l2) begin
      credits <= 4'd8;
      ready <= 1'b0;
    end
    else begin
      credits <= credits_next;
      ready <= init_done && credits_next != 4'd0 && !hold_limit;
    end
  end

  // the synchronized reset acts at the next edge, so rf_ready falls with it
  assign rf_ready = ready && !reset_l2;

  // counter events
  assign event_refill = accept;
  assign event_beat = taken;
  assign cleared_count = {1'b0, queue_count} + {3'd0, ad_valid} + {3'd0, rd_valid} + {3'd0, ex_valid};
  assign event_squashed = rq_epoch_changed ? cleared_count : 4'd0;

endmodule
