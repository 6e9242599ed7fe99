module bms #(
  parameter int EVICTION_DEPTH = 6
) (
  input  logic           clk_l2,
  input  logic           clk_reg,
  input  logic           rst_l2_n,
  input  logic           rst_reg_n,

  input  logic           ev_valid,
  output logic           ev_ready,
  input  logic [511:0]   ev_line,
  input  logic [9:0]     ev_set,
  input  logic [3:0]     ev_way,

  input  logic           rf_valid,
  output logic           rf_ready,
  input  logic [9:0]     rf_set,
  input  logic [3:0]     rf_way,
  input  logic [41:0]    rf_line_addr,
  input  logic [3:0]     rf_epoch,

  input  logic           inv_valid,
  output logic           inv_ready,
  input  logic [9:0]     inv_set,
  input  logic [3:0]     inv_way,

  output logic           pf_valid,
  input  logic           pf_ready,
  output logic [284:0]   pf_entry,
  output logic           pf_overflow,
  output logic [3:0]     pf_epoch,
  output logic           pf_stale,

  input  logic           reg_req,
  input  logic           reg_wr,
  input  logic [3:0]     reg_addr,
  input  logic [63:0]    reg_wdata,
  output logic [63:0]    reg_rdata,
  output logic           reg_ack,

  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  logic reset_l2;
  logic reset_reg;

  logic                                   init_done;
  logic                                   pop;
  logic                                   head_valid;
  logic                                   head_kind;
  logic [9:0]                             head_set;
  logic [3:0]                             head_way;
  logic [511:0]                           head_line;
  logic [EVICTION_DEPTH-1:0]              entry_valid;
  logic [EVICTION_DEPTH-1:0][9:0]         entry_set;
  logic [EVICTION_DEPTH-1:0][3:0]         entry_way;

  logic                                   pd_valid;
  logic                                   pd_kind;
  logic [9:0]                             pd_set;
  logic [3:0]                             pd_way;
  logic [15:0]                            pd_direct;
  logic [15:0]                            pd_recordable;
  logic [15:0][2:0]                       pd_type;
  logic [15:0][17:0]                      pd_offset;

  logic                                   cmp_valid;
  logic                                   cmp_kind;
  logic [2:0]                             cmp_bank;
  logic [10:0]                            cmp_addr;
  logic [38:0]                            cmp_lo;
  logic [38:0]                            cmp_hi;
  logic                                   cmp_overflow;
  logic [9:0]                             cmp_set;
  logic [3:0]                             cmp_way;

  logic [7:0][77:0]                       bank_rdata;
  logic                                   write_hold;
  logic                                   hold_limit;
  logic                                   bank_conflict;
  logic                                   record_written;
  logic                                   overflow_written;

  logic                                   rq_valid;
  logic [9:0]                             rq_set;
  logic [3:0]                             rq_way;
  logic [41:0]                            rq_line_addr;
  logic [3:0]                             rq_epoch;
  logic                                   rq_epoch_changed;
  logic                                   rq_hazard;

  logic                                   ad_valid;
  logic                                   rd_valid;
  logic [77:0]                            rd_record;
  logic [41:0]                            rd_line_addr;
  logic [3:0]                             rd_epoch;
  logic [9:0]                             rd_set;
  logic [3:0]                             rd_way;
  logic                                   rd_hazard;

  logic                                   ex_valid;
  logic [284:0]                           ex_entry;
  logic                                   ex_overflow;
  logic [3:0]                             ex_epoch;

  logic                                   record_enable;
  logic                                   parity_check_enable;
  logic                                   inject_low;
  logic                                   inject_high;

  logic                                   event_invalidate;
  logic                                   event_refill;
  logic                                   event_beat;
  logic [3:0]                             event_squashed;
  logic                                   event_parity_error;
  logic                                   parity_error_low;
  logic                                   parity_error_high;
  logic [9:0]                             parity_error_set;
  logic [3:0]                             parity_error_way;

  logic                                   fwd_req;
  logic                                   fwd_wr;
  logic [3:0]                             fwd_addr;
  logic [63:0]                            fwd_wdata;
  logic                                   l2_ack;
  logic [63:0]                            l2_rdata;

  // resets
  bms_reset_sync u_reset_l2_sync (
    .clk        (clk_l2),
    .reset_in_n (rst_l2_n),
    .reset_out  (reset_l2)
  );

  bms_reset_sync u_reset_reg_sync (
    .clk        (clk_reg),
    .reset_in_n (rst_reg_n),
    .reset_out  (reset_reg)
  );

  // write side
  bms_intake #(
    .EVICTION_DEPTH (EVICTION_DEPTH)
  ) u_intake (
    .clk         (clk_l2),
    .reset_l2    (reset_l2),
    .scan_en     (scan_en),
    .init_done   (init_done),
    .ev_valid    (ev_valid),
    .ev_line     (ev_line),
    .ev_set      (ev_set),
    .ev_way      (ev_way),
    .inv_valid   (inv_valid),
    .inv_set     (inv_set),
    .inv_way     (inv_way),
    .pop         (pop),
    .ev_ready    (ev_ready),
    .inv_ready   (inv_ready),
    .head_valid  (head_valid),
    .head_kind   (head_kind),
    .head_set    (head_set),
    .head_way    (head_way),
    .head_line   (head_line),
    .entry_valid (entry_valid),
    .entry_set   (entry_set),
    .entry_way   (entry_way)
  );

  bms_predecode u_predecode (
    .clk           (clk_l2),
    .reset_l2      (reset_l2),
    .scan_en       (scan_en),
    .write_hold    (write_hold),
    .head_valid    (head_valid),
    .head_kind     (head_kind),
    .head_set      (head_set),
    .head_way      (head_way),
    .head_line     (head_line),
    .pop           (pop),
    .pd_valid      (pd_valid),
    .pd_kind       (pd_kind),
    .pd_set        (pd_set),
    .pd_way        (pd_way),
    .pd_direct     (pd_direct),
    .pd_recordable (pd_recordable),
    .pd_type       (pd_type),
    .pd_offset     (pd_offset)
  );

  bms_compact u_compact (
    .clk           (clk_l2),
    .reset_l2      (reset_l2),
    .scan_en       (scan_en),
    .write_hold    (write_hold),
    .record_enable (record_enable),
    .inject_low    (inject_low),
    .inject_high   (inject_high),
    .pd_valid      (pd_valid),
    .pd_kind       (pd_kind),
    .pd_set        (pd_set),
    .pd_way        (pd_way),
    .pd_direct     (pd_direct),
    .pd_recordable (pd_recordable),
    .pd_type       (pd_type),
    .pd_offset     (pd_offset),
    .cmp_valid     (cmp_valid),
    .cmp_kind      (cmp_kind),
    .cmp_bank      (cmp_bank),
    .cmp_addr      (cmp_addr),
    .cmp_lo        (cmp_lo),
    .cmp_hi        (cmp_hi),
    .cmp_overflow  (cmp_overflow),
    .cmp_set       (cmp_set),
    .cmp_way       (cmp_way)
  );

  bms_hazard #(
    .EVICTION_DEPTH (EVICTION_DEPTH)
  ) u_hazard (
    .rq_set      (rq_set),
    .rq_way      (rq_way),
    .entry_valid (entry_valid),
    .entry_set   (entry_set),
    .entry_way   (entry_way),
    .pd_valid    (pd_valid),
    .pd_set      (pd_set),
    .pd_way      (pd_way),
    .cmp_valid   (cmp_valid),
    .cmp_set     (cmp_set),
    .cmp_way     (cmp_way),
    .rq_hazard   (rq_hazard)
  );

  // banks
  bms_banks u_banks (
    .clk              (clk_l2),
    .reset_l2         (reset_l2),
    .scan_en          (scan_en),
    .rq_valid         (rq_valid),
    .rq_set           (rq_set),
    .rq_way           (rq_way),
    .cmp_valid        (cmp_valid),
    .cmp_kind         (cmp_kind),
    .cmp_bank         (cmp_bank),
    .cmp_addr         (cmp_addr),
    .cmp_lo           (cmp_lo),
    .cmp_hi           (cmp_hi),
    .cmp_overflow     (cmp_overflow),
    .bank_rdata       (bank_rdata),
    .write_hold       (write_hold),
    .hold_limit       (hold_limit),
    .bank_conflict    (bank_conflict),
    .init_done        (init_done),
    .record_written   (record_written),
    .overflow_written (overflow_written)
  );

  // read side
  bms_read_request u_read_request (
    .clk              (clk_l2),
    .reset_l2         (reset_l2),
    .scan_en          (scan_en),
    .rf_valid         (rf_valid),
    .rf_ready         (rf_ready),
    .rf_set           (rf_set),
    .rf_way           (rf_way),
    .rf_line_addr     (rf_line_addr),
    .rf_epoch         (rf_epoch),
    .rq_valid         (rq_valid),
    .rq_set           (rq_set),
    .rq_way           (rq_way),
    .rq_line_addr     (rq_line_addr),
    .rq_epoch         (rq_epoch),
    .rq_epoch_changed (rq_epoch_changed)
  );

  bms_read_select u_read_select (
    .clk              (clk_l2),
    .reset_l2         (reset_l2),
    .scan_en          (scan_en),
    .rq_epoch_changed (rq_epoch_changed),
    .rq_valid         (rq_valid),
    .rq_set           (rq_set),
    .rq_way           (rq_way),
    .rq_line_addr     (rq_line_addr),
    .rq_epoch         (rq_epoch),
    .rq_hazard        (rq_hazard),
    .bank_rdata       (bank_rdata),
    .ad_valid         (ad_valid),
    .rd_valid         (rd_valid),
    .rd_record        (rd_record),
    .rd_line_addr     (rd_line_addr),
    .rd_epoch         (rd_epoch),
    .rd_set           (rd_set),
    .rd_way           (rd_way),
    .rd_hazard        (rd_hazard)
  );

  bms_expand u_expand (
    .clk                 (clk_l2),
    .reset_l2            (reset_l2),
    .scan_en             (scan_en),
    .rq_epoch_changed    (rq_epoch_changed),
    .parity_check_enable (parity_check_enable),
    .rd_valid            (rd_valid),
    .rd_record           (rd_record),
    .rd_line_addr        (rd_line_addr),
    .rd_epoch            (rd_epoch),
    .rd_set              (rd_set),
    .rd_way              (rd_way),
    .rd_hazard           (rd_hazard),
    .ex_valid            (ex_valid),
    .ex_entry            (ex_entry),
    .ex_overflow         (ex_overflow),
    .ex_epoch            (ex_epoch),
    .event_parity_error  (event_parity_error),
    .parity_error_low    (parity_error_low),
    .parity_error_high   (parity_error_high),
    .parity_error_set    (parity_error_set),
    .parity_error_way    (parity_error_way)
  );

  bms_prefill_queue u_prefill_queue (
    .clk              (clk_l2),
    .reset_l2         (reset_l2),
    .scan_en          (scan_en),
    .init_done        (init_done),
    .hold_limit       (hold_limit),
    .rf_valid         (rf_valid),
    .rf_ready         (rf_ready),
    .rq_epoch_changed (rq_epoch_changed),
    .ad_valid         (ad_valid),
    .rd_valid         (rd_valid),
    .ex_valid         (ex_valid),
    .ex_entry         (ex_entry),
    .ex_overflow      (ex_overflow),
    .ex_epoch         (ex_epoch),
    .pf_valid         (pf_valid),
    .pf_ready         (pf_ready),
    .pf_entry         (pf_entry),
    .pf_overflow      (pf_overflow),
    .pf_epoch         (pf_epoch),
    .pf_stale         (pf_stale),
    .event_refill     (event_refill),
    .event_beat       (event_beat),
    .event_squashed   (event_squashed)
  );

  // register port
  assign event_invalidate = inv_valid & inv_ready;

  bms_reg_front u_reg_front (
    .clk       (clk_reg),
    .reset_reg (reset_reg),
    .scan_en   (scan_en),
    .reg_req   (reg_req),
    .reg_wr    (reg_wr),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack),
    .fwd_req   (fwd_req),
    .fwd_wr    (fwd_wr),
    .fwd_addr  (fwd_addr),
    .fwd_wdata (fwd_wdata),
    .l2_ack    (l2_ack),
    .l2_rdata  (l2_rdata)
  );

  bms_reg_file u_reg_file (
    .clk                  (clk_l2),
    .reset_l2             (reset_l2),
    .scan_en              (scan_en),
    .init_done            (init_done),
    .fwd_req              (fwd_req),
    .fwd_wr               (fwd_wr),
    .fwd_addr             (fwd_addr),
    .fwd_wdata            (fwd_wdata),
    .l2_ack               (l2_ack),
    .l2_rdata             (l2_rdata),
    .event_record_written (record_written),
    .event_invalidate     (event_invalidate),
    .event_refill         (event_refill),
    .event_beat           (event_beat),
    .event_squashed       (event_squashed),
    .event_bank_conflict  (bank_conflict),
    .event_overflow       (overflow_written),
    .event_parity_error   (event_parity_error),
    .parity_error_low     (parity_error_low),
    .parity_error_high    (parity_error_high),
    .parity_error_set     (parity_error_set),
    .parity_error_way     (parity_error_way),
    .record_enable        (record_enable),
    .parity_check_enable  (parity_check_enable),
    .inject_low           (inject_low),
    .inject_high          (inject_high)
  );

  // scan chains are stitched in the flow
  assign scan_out = '0;

endmodule
