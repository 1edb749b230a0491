// Burst preamble processor top level.
module crimper_bpp #(
  parameter int LANES = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // CHANNELIZER
  input  logic         chan_valid,
  input  logic [255:0] chan_data,

  // REPORT
  output logic         rpt_valid,
  output logic         rpt_last,
  output logic [63:0]  rpt_data,
  input  logic         rpt_ready,

  // FABRIC STREAMS
  input  logic         fab_in_valid,
  input  logic         fab_in_last,
  input  logic [31:0]  fab_in_data,
  output logic         fab_in_ready,
  output logic         fab_out_valid,
  output logic         fab_out_last,
  output logic [31:0]  fab_out_data,
  input  logic         fab_out_ready,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int SLOTS = (8 + LANES - 1) / LANES;

  // The chains are stitched after synthesis.
  assign scan_out = 16'd0;

  // RESETS
  logic core_rst_sync_n;
  logic fab_rst_sync_n;

  bpp_reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  bpp_reset_sync u_rst_fab (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fab_rst_sync_n)
  );

  // FIFO FLUSH
  logic core_run;
  logic core_clear;
  logic fab_run;
  logic fab_clear;

  bpp_cdc_flush u_flush (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .core_run   (core_run),
    .core_clear (core_clear),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_sync_n),
    .fab_run    (fab_run),
    .fab_clear  (fab_clear)
  );

  // FABRIC TO CORE
  logic        rx_push;
  logic [32:0] rx_word;
  logic [4:0]  rx_free;
  logic        pkt_pop;
  logic [4:0]  pkt_count;
  logic [32:0] pkt_word;

  bpp_fabric_in u_fabric_in (
    .clk          (fab_clk),
    .rst_n        (fab_rst_sync_n),
    .run          (fab_run),
    .fab_in_valid (fab_in_valid),
    .fab_in_last  (fab_in_last),
    .fab_in_data  (fab_in_data),
    .fab_in_ready (fab_in_ready),
    .fifo_free    (rx_free),
    .fifo_push    (rx_push),
    .fifo_word    (rx_word)
  );

  bpp_cdc_fifo #(.WIDTH(33)) u_fifo_in (
    .wr_clk   (fab_clk),
    .wr_rst_n (fab_rst_sync_n),
    .wr_clear (fab_clear),
    .wr_en    (rx_push),
    .wr_data  (rx_word),
    .wr_free  (rx_free),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_sync_n),
    .rd_clear (core_clear),
    .rd_en    (pkt_pop),
    .rd_count (pkt_count),
    .rd_data  (pkt_word),
    .rd_next  ()
  );

  // CORE TO FABRIC
  logic        msg_push;
  logic [32:0] msg_word;
  logic [4:0]  msg_free;
  logic        tx_pop;
  logic [4:0]  tx_count;
  logic [32:0] tx_word;
  logic [32:0] tx_next;

  bpp_cdc_fifo #(.WIDTH(33)) u_fifo_out (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_sync_n),
    .wr_clear (core_clear),
    .wr_en    (msg_push && core_run),
    .wr_data  (msg_word),
    .wr_free  (msg_free),
    .rd_clk   (fab_clk),
    .rd_rst_n (fab_rst_sync_n),
    .rd_clear (fab_clear),
    .rd_en    (tx_pop),
    .rd_count (tx_count),
    .rd_data  (tx_word),
    .rd_next  (tx_next)
  );

  bpp_fabric_out u_fabric_out (
    .clk           (fab_clk),
    .rst_n         (fab_rst_sync_n),
    .run           (fab_run),
    .fifo_count    (tx_count),
    .fifo_word     (tx_word),
    .fifo_next     (tx_next),
    .fifo_pop      (tx_pop),
    .fab_out_valid (fab_out_valid),
    .fab_out_last  (fab_out_last),
    .fab_out_data  (fab_out_data),
    .fab_out_ready (fab_out_ready)
  );

  // PACKETS AND MESSAGES
  logic        grant_valid;
  logic [7:0]  grant_tag;
  logic [31:0] grant_start;
  logic [23:0] grant_cfo;
  logic [23:0] grant_sco;
  logic        grant_result;
  logic [2:0]  grant_code;
  logic        overrun;
  logic [7:0]  overrun_tag;
  logic        grant_armed;
  logic        mem_busy;
  logic [31:0] timebase;
  logic [2:0]  cfg_iters;
  logic [39:0] cfg_freq;
  logic        ref_we;
  logic [7:0]  ref_addr;
  logic [31:0] ref_wdata;
  logic        status_req;
  logic [7:0]  status_tag;
  logic [1:0]  status_flags;

  bpp_packet u_packet (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .link_run     (core_run),
    .in_count     (pkt_count),
    .in_word      (pkt_word),
    .in_pop       (pkt_pop),
    .out_free     (msg_free),
    .out_push     (msg_push),
    .out_word     (msg_word),
    .grant_valid  (grant_valid),
    .grant_tag    (grant_tag),
    .grant_start  (grant_start),
    .grant_cfo    (grant_cfo),
    .grant_sco    (grant_sco),
    .grant_result (grant_result),
    .grant_code   (grant_code),
    .overrun      (overrun),
    .overrun_tag  (overrun_tag),
    .grant_armed  (grant_armed),
    .mem_busy     (mem_busy),
    .timebase     (timebase),
    .cfg_iters    (cfg_iters),
    .cfg_freq     (cfg_freq),
    .ref_we       (ref_we),
    .ref_addr     (ref_addr),
    .ref_wdata    (ref_wdata),
    .status_req   (status_req),
    .status_tag   (status_tag),
    .status_flags (status_flags)
  );

  // CAPTURE
  logic         cap_we;
  logic [7:0]   cap_addr;
  logic [255:0] cap_wdata;
  logic         burst_ready;
  logic [7:0]   burst_tag;
  logic [23:0]  burst_cfo;
  logic [23:0]  burst_sco;
  logic [2:0]   burst_iters;
  logic [39:0]  burst_freq;
  logic         burst_start;
  logic         burst_done;

  bpp_capture u_capture (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .chan_valid   (chan_valid),
    .chan_data    (chan_data),
    .grant_valid  (grant_valid),
    .grant_tag    (grant_tag),
    .grant_start  (grant_start),
    .grant_cfo    (grant_cfo),
    .grant_sco    (grant_sco),
    .cfg_iters    (cfg_iters),
    .cfg_freq     (cfg_freq),
    .grant_result (grant_result),
    .grant_code   (grant_code),
    .overrun      (overrun),
    .overrun_tag  (overrun_tag),
    .grant_armed  (grant_armed),
    .timebase     (timebase),
    .smem_we      (cap_we),
    .smem_addr    (cap_addr),
    .smem_wdata   (cap_wdata),
    .burst_start  (burst_start),
    .burst_done   (burst_done),
    .burst_ready  (burst_ready),
    .burst_tag    (burst_tag),
    .burst_cfo    (burst_cfo),
    .burst_sco    (burst_sco),
    .burst_iters  (burst_iters),
    .burst_freq   (burst_freq),
    .mem_busy     (mem_busy)
  );

  // MEMORIES
  // Capture and the passes never use the sample memories at once, and a REFLOAD never
  // meets a pass on the reference memory, so writes simply take the port.
  logic [7:0]   smem_ce;
  logic [7:0]   smem_addr;
  logic [255:0] smem_rdata;
  logic         rmem_ce;
  logic [7:0]   rmem_addr;
  logic [31:0]  rmem_rdata;

  for (genvar k = 0; k < 8; k++) begin : g_sample
    bpp_sram u_sram (
      .clk   (core_clk),
      .ce    (cap_we || smem_ce[k]),
      .we    (cap_we),
      .addr  (cap_we ? cap_addr : smem_addr),
      .wdata (cap_wdata[32*k +: 32]),
      .rdata (smem_rdata[32*k +: 32])
    );
  end

  bpp_sram u_sram_ref (
    .clk   (core_clk),
    .ce    (ref_we || rmem_ce),
    .we    (ref_we),
    .addr  (ref_we ? ref_addr : rmem_addr),
    .wdata (ref_wdata),
    .rdata (rmem_rdata)
  );

  // SEQUENCER
  logic [LANES-1:0]    lane_valid;
  logic                lane_first;
  logic                lane_last;
  logic                lane_pass_end;
  logic                lane_terms;
  logic [1:0]          lane_slot;
  logic [7:0]          lane_index;
  logic [LANES*24-1:0] lane_w;
  logic [LANES*5-1:0]  lane_freq;
  logic [LANES*32-1:0] lane_sample;
  logic [LANES*4-1:0]  lane_ref;
  logic                pass_end;
  logic                acc_clear;
  logic                sums_done;
  logic                solver_start;
  logic [23:0]         solver_cfo;
  logic [23:0]         solver_sco;
  logic                solver_done;
  logic [23:0]         solver_cfo_new;
  logic [23:0]         solver_sco_new;
  logic                solver_singular;
  logic                solver_saturated;
  logic                report_start;
  logic [7:0]          report_tag;
  logic [1:0]          report_flags;
  logic [2:0]          report_iters;
  logic [23:0]         report_cfo;
  logic [23:0]         report_sco;
  logic                report_busy;

  bpp_sequencer #(.LANES(LANES)) u_sequencer (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .burst_ready      (burst_ready),
    .burst_tag        (burst_tag),
    .burst_cfo        (burst_cfo),
    .burst_sco        (burst_sco),
    .burst_iters      (burst_iters),
    .burst_freq       (burst_freq),
    .burst_start      (burst_start),
    .burst_done       (burst_done),
    .smem_ce          (smem_ce),
    .smem_addr        (smem_addr),
    .smem_rdata       (smem_rdata),
    .rmem_ce          (rmem_ce),
    .rmem_addr        (rmem_addr),
    .rmem_rdata       (rmem_rdata),
    .lane_valid       (lane_valid),
    .lane_first       (lane_first),
    .lane_last        (lane_last),
    .lane_pass_end    (lane_pass_end),
    .lane_terms       (lane_terms),
    .lane_slot        (lane_slot),
    .lane_index       (lane_index),
    .lane_w           (lane_w),
    .lane_freq        (lane_freq),
    .lane_sample      (lane_sample),
    .lane_ref         (lane_ref),
    .pass_end         (pass_end),
    .acc_clear        (acc_clear),
    .sums_done        (sums_done),
    .solver_start     (solver_start),
    .solver_cfo       (solver_cfo),
    .solver_sco       (solver_sco),
    .solver_done      (solver_done),
    .solver_cfo_new   (solver_cfo_new),
    .solver_sco_new   (solver_sco_new),
    .solver_singular  (solver_singular),
    .solver_saturated (solver_saturated),
    .report_start     (report_start),
    .report_tag       (report_tag),
    .report_flags     (report_flags),
    .report_iters     (report_iters),
    .report_cfo       (report_cfo),
    .report_sco       (report_sco),
    .report_busy      (report_busy)
  );

  // LANES
  logic [LANES-1:0]    term_valid;
  logic [LANES-1:0]    term_pass_end;
  logic [LANES*27-1:0] term_e;
  logic [LANES*36-1:0] term_c;
  logic [LANES*5-1:0]  term_freq;
  logic [1:0]          mat_slot;
  logic [LANES*96-1:0] mat_value;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    bpp_lane #(.SLOTS(SLOTS)) u_lane (
      .clk           (core_clk),
      .rst_n         (core_rst_sync_n),
      .scan_en       (scan_en),
      .in_valid      (lane_valid[j]),
      .in_first      (lane_first),
      .in_last       (lane_last),
      .in_pass_end   (lane_pass_end),
      .in_terms      (lane_terms),
      .in_slot       (lane_slot),
      .in_index      (lane_index),
      .in_w          (lane_w[24*j +: 24]),
      .in_freq       (lane_freq[5*j +: 5]),
      .in_sample     (lane_sample[32*j +: 32]),
      .in_ref        (lane_ref[4*j +: 4]),
      .term_valid    (term_valid[j]),
      .term_pass_end (term_pass_end[j]),
      .term_e        (term_e[27*j +: 27]),
      .term_c        (term_c[36*j +: 36]),
      .term_freq     (term_freq[5*j +: 5]),
      .mat_slot      (mat_slot),
      .mat_value     (mat_value[96*j +: 96])
    );
  end

  assign pass_end = term_pass_end[0];

  // REDUCTION AND SOLVER
  logic [39:0] g_f;
  logic [39:0] g_s;
  logic [52:0] h_ff;
  logic [52:0] h_fs;
  logic [52:0] h_ss;

  bpp_reduce #(.LANES(LANES)) u_reduce (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .acc_clear   (acc_clear),
    .in_valid    (term_valid),
    .in_te       (term_e),
    .in_tc       (term_c),
    .in_freq     (term_freq),
    .in_pass_end (pass_end),
    .g_f         (g_f),
    .g_s         (g_s),
    .h_ff        (h_ff),
    .h_fs        (h_fs),
    .h_ss        (h_ss),
    .sums_done   (sums_done)
  );

  bpp_newton u_newton (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .start     (solver_start),
    .g_f       (g_f),
    .g_s       (g_s),
    .h_ff      (h_ff),
    .h_fs      (h_fs),
    .h_ss      (h_ss),
    .cfo_in    (solver_cfo),
    .sco_in    (solver_sco),
    .done      (solver_done),
    .cfo_out   (solver_cfo_new),
    .sco_out   (solver_sco_new),
    .singular  (solver_singular),
    .saturated (solver_saturated)
  );

  // REPORT
  bpp_report #(.LANES(LANES)) u_report (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .start        (report_start),
    .tag          (report_tag),
    .flags        (report_flags),
    .iters        (report_iters),
    .cfo          (report_cfo),
    .sco          (report_sco),
    .mat_value    (mat_value),
    .rpt_ready    (rpt_ready),
    .mat_slot     (mat_slot),
    .busy         (report_busy),
    .rpt_valid    (rpt_valid),
    .rpt_last     (rpt_last),
    .rpt_data     (rpt_data),
    .status_req   (status_req),
    .status_tag   (status_tag),
    .status_flags (status_flags)
  );

endmodule
