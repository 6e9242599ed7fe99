module bms_banks (
  input  logic             clk,
  input  logic             reset_l2,
  input  logic             scan_en,

  input  logic             rq_valid,
  input  logic [9:0]       rq_set,
  input  logic [3:0]       rq_way,

  input  logic             cmp_valid,
  input  logic             cmp_kind,
  input  logic [2:0]       cmp_bank,
  input  logic [10:0]      cmp_addr,
  input  logic [38:0]      cmp_lo,
  input  logic [38:0]      cmp_hi,
  input  logic             cmp_overflow,

  output logic [7:0][77:0] bank_rdata,
  output logic             write_hold,
  output logic             hold_limit,
  output logic             bank_conflict,
  output logic             init_done,
  output logic             record_written,
  output logic             overflow_written
);

  localparam logic [38:0] CLEARED_LOW = 39'h00_0000_0000;
  localparam logic [38:0] CLEARED_HIGH = 39'h60_0000_0000;

  logic        sweeping;
  logic [10:0] sweep_addr;
  logic [1:0]  hold_count;
  logic [2:0]  read_bank;
  logic [10:0] read_addr;
  logic [10:0] write_addr;
  logic [38:0] write_low;
  logic [38:0] write_high;
  logic        issue;

  // initialization sweep
  assign sweeping = ~init_done;

  always_ff @(posedge clk) begin
    if (reset_l2) begin
      sweep_addr <= '0;
      init_done <= 1'b0;
    end else if (sweeping) begin
      sweep_addr <= sweep_addr + 11'd1;
      init_done <= &sweep_addr;
    end
  end

  // reads win, so a write to the bank being read holds
  assign read_bank = rq_way[3:1];
  assign read_addr = {rq_way[0], rq_set};
  assign write_hold = cmp_valid & rq_valid & (cmp_bank == read_bank);
  assign bank_conflict = write_hold;
  assign issue = cmp_valid & ~write_hold;
  assign record_written = issue & ~cmp_kind;
  assign overflow_written = record_written & cmp_overflow;

  // consecutive holds of the waiting record
  always_ff @(posedge clk) begin
    if (reset_l2) begin
      hold_count <= '0;
    end else if (write_hold) begin
      hold_count <= hold_count + 2'd1;
    end else begin
      hold_count <= '0;
    end
  end

  assign hold_limit = write_hold & (hold_count == 2'd2);

  // shared write port
  assign write_addr = sweeping ? sweep_addr : cmp_addr;
  assign write_low = sweeping ? CLEARED_LOW : cmp_lo;
  assign write_high = sweeping ? CLEARED_HIGH : cmp_hi;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic        read;
    logic        write;
    logic        enable;
    logic        write_enable;
    logic [10:0] addr;
    logic        bank_clk;

    assign read = rq_valid & (read_bank == 3'(bank));
    assign write = sweeping | (cmp_valid & (cmp_bank == 3'(bank)));
    assign enable = read | write;
    assign write_enable = write & ~read;
    assign addr = read ? read_addr : write_addr;

    // The macro charges its clock energy on every edge, whether ce is high or
    // not, so the pair is clocked only in cycles that access it.
    bms_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    bms_sram u_low (
      .clk   (bank_clk),
      .ce    (enable),
      .we    (write_enable),
      .addr  (addr),
      .wdata (write_low),
      .rdata (bank_rdata[bank][38:0])
    );

    bms_sram u_high (
      .clk   (bank_clk),
      .ce    (enable),
      .we    (write_enable),
      .addr  (addr),
      .wdata (write_high),
      .rdata (bank_rdata[bank][77:39])
    );
  end

endmodule
