// Murter-RFT refresh tracker, top level

module murter_rft (
    input  logic        clk_dsp,
    input  logic        clk_sym,
    input  logic        clk_ring,
    input  logic        scan_clk,
    input  logic        rst_sym_n,
    input  logic        rst_dsp_n,
    input  logic        rst_ring_n,

    input  logic        cap_valid,
    input  logic        cap_start,
    input  logic [63:0] cap_err,
    input  logic [23:0] cap_tx,

    output logic        tap_req,
    output logic        tap_we,
    output logic [8:0]  tap_addr,
    output logic [15:0] tap_wdata,
    input  logic        tap_ack,
    input  logic [15:0] tap_rdata,

    input  logic [1:0]  ring_in_ctrl,
    input  logic        ring_in_data,
    output logic [1:0]  ring_out_ctrl,
    output logic        ring_out_data,

    input  logic        scan_mode,
    input  logic        scan_en,
    // verilator lint_off UNUSEDSIGNAL
    // The chains are stitched in the layout, which is the first to read these.
    input  logic [7:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [7:0]  scan_out
);

  // Speed grade: 56 lanes take one pair-symbol every two clk_dsp cycles, 112 lanes one every cycle
`ifndef RFT_LANES
`define RFT_LANES 56
`endif
  localparam int LANES = `RFT_LANES;

  assign scan_out = '0;

  // Clock trees
  logic dsp_clock;
  logic sym_clock;
  logic ring_clock;

  rft_clock_mux u_clock_mux_dsp (
      .clock_a  (clk_dsp),
      .clock_b  (scan_clk),
      .select   (scan_mode),
      .clock_out(dsp_clock)
  );

  rft_clock_mux u_clock_mux_sym (
      .clock_a  (clk_sym),
      .clock_b  (scan_clk),
      .select   (scan_mode),
      .clock_out(sym_clock)
  );

  rft_clock_mux u_clock_mux_ring (
      .clock_a  (clk_ring),
      .clock_b  (scan_clk),
      .select   (scan_mode),
      .clock_out(ring_clock)
  );

  // Resets
  // The clk_sym and clk_dsp resets also feed synchronizers as data, so that
  // both domains see every reset on their own clock edges. The other domain
  // takes a separate copy from the reset synchronizer.
  // verilator lint_off SYNCASYNCNET
  logic dsp_rst_n;
  logic sym_rst_n;
  // verilator lint_on SYNCASYNCNET
  logic dsp_rst_n_crossing;
  logic sym_rst_n_crossing;
  logic ring_rst_n;

  rft_reset_sync #(
      .CROSSING_COPY(1'b1)
  ) u_reset_sync_dsp (
      .clk           (dsp_clock),
      .rst_n_in      (rst_dsp_n),
      .test_mode     (scan_mode),
      .rst_n_out     (dsp_rst_n),
      .rst_n_crossing(dsp_rst_n_crossing)
  );

  rft_reset_sync #(
      .CROSSING_COPY(1'b1)
  ) u_reset_sync_sym (
      .clk           (sym_clock),
      .rst_n_in      (rst_sym_n),
      .test_mode     (scan_mode),
      .rst_n_out     (sym_rst_n),
      .rst_n_crossing(sym_rst_n_crossing)
  );

  // verilator lint_off PINCONNECTEMPTY
  rft_reset_sync u_reset_sync_ring (
      .clk           (ring_clock),
      .rst_n_in      (rst_ring_n),
      .test_mode     (scan_mode),
      .rst_n_out     (ring_rst_n),
      .rst_n_crossing()
  );
  // verilator lint_on PINCONNECTEMPTY

  // Reset state seen on clock edges
  // These chains have no reset of their own, so that a reset reaches the port
  // and crossing flops only on an edge, in its own domain and in the other.
  logic sym_running;
  logic dsp_running;
  logic dsp_running_sym;
  logic sym_running_dsp;
  logic dsp_running_sym_first;
  logic sym_running_dsp_first;

  rft_sync u_sync_sym_reset (
      .clk     (sym_clock),
      .rst_n   (1'b1),
      .data_in (sym_rst_n),
      .data_out(sym_running)
  );

  rft_sync u_sync_dsp_reset_sym (
      .clk       (sym_clock),
      .rst_n     (1'b1),
      .data_in   (dsp_rst_n_crossing),
      .data_out  (dsp_running_sym),
      .data_first(dsp_running_sym_first)
  );

  rft_sync u_sync_dsp_reset (
      .clk     (dsp_clock),
      .rst_n   (1'b1),
      .data_in (dsp_rst_n),
      .data_out(dsp_running)
  );

  rft_sync u_sync_sym_reset_dsp (
      .clk       (dsp_clock),
      .rst_n     (1'b1),
      .data_in   (sym_rst_n_crossing),
      .data_out  (sym_running_dsp),
      .data_first(sym_running_dsp_first)
  );

  // Clocks between bursts
  // Between bursts the two burst gates stop every clk_sym and clk_dsp register
  // but the reset synchronizers, the reset-state chains, the registers of the
  // three crossings and the burst enables here (plan, Power between bursts).
  // sym_burst_on rises on the edge that samples cap_valid high, so the gate,
  // which also takes the cap_valid port, passes that edge and every later one,
  // and it falls 16 edges after the last of: a beat, work left in the capture
  // unit, a burst, a tap transfer, and either domain's reset. clk_dsp takes it
  // flop to flop, and dsp_hold keeps its gate open through the configuration
  // handshake, either domain's reset and 16 edges after them.
  // The other domain's reset is taken from the first stage of its reset-state
  // chain, one edge ahead of the gated registers that read the chain, so that
  // they see a view of a short reset that lasts a single edge.
  localparam logic [3:0] BURST_TAIL = 4'd15;

  logic       capture_active;
  logic       burst_busy;
  logic       sym_activity;
  logic [3:0] sym_tail;
  logic       sym_burst_on;
  logic       sym_gated_clock;

  assign sym_activity = cap_valid || capture_active || burst_busy || tap_req || tap_ack || !sym_running ||
                        !dsp_running_sym || !dsp_running_sym_first;

  always_ff @(posedge sym_clock or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      sym_tail <= BURST_TAIL;
    end else if (sym_activity) begin
      sym_tail <= BURST_TAIL;
    end else if (sym_tail != '0) begin
      sym_tail <= sym_tail - 4'd1;
    end
  end

  // A crossing launch flop, so its reset comes on a clock edge only
  always_ff @(posedge sym_clock) begin
    sym_burst_on <= sym_activity || (sym_tail != '0);
  end

  rft_clock_gate #(
      .OPEN_CYCLES (0),
      .CLOSE_CYCLES(64)
  ) u_burst_gate_sym (
      .clk        (sym_clock),
      .enable     (sym_burst_on || cap_valid),
      .test_enable(scan_en),
      .gated_clk  (sym_gated_clock)
  );

  // The capture unit needs edges only for a beat, its own work left, the
  // burst end that steps its count and a reset view that clears its settling
  // count, so a second gate below the burst gate stops it through the passes.
  logic burst_end;
  logic capture_clock;

  rft_clock_gate #(
      .OPEN_CYCLES (0),
      .CLOSE_CYCLES(2),
      .PASSES      (1'b0)
  ) u_capture_gate (
      .clk        (sym_gated_clock),
      .enable     (cap_valid || capture_active || burst_end || !sym_running || !dsp_running_sym),
      .test_enable(scan_en),
      .gated_clk  (capture_clock)
  );

  logic       cfg_req;
  logic       cfg_ack;
  logic       dsp_burst_on;
  logic       dsp_activity;
  logic [3:0] dsp_tail;
  logic       dsp_hold;
  logic       dsp_gated_clock;

  always_ff @(posedge dsp_clock) begin
    dsp_burst_on <= sym_burst_on;
  end

  assign dsp_activity = dsp_burst_on || cfg_req || cfg_ack || !dsp_running || !sym_running_dsp ||
                        !sym_running_dsp_first;

  always_ff @(posedge dsp_clock or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      dsp_tail <= BURST_TAIL;
      dsp_hold <= 1'b1;
    end else begin
      if (dsp_activity) begin
        dsp_tail <= BURST_TAIL;
      end else if (dsp_tail != '0) begin
        dsp_tail <= dsp_tail - 4'd1;
      end
      dsp_hold <= dsp_activity || (dsp_tail != '0);
    end
  end

  rft_clock_gate #(
      .OPEN_CYCLES (2),
      .CLOSE_CYCLES(64)
  ) u_burst_gate_dsp (
      .clk        (dsp_clock),
      .enable     (dsp_burst_on || dsp_hold),
      .test_enable(scan_en),
      .gated_clk  (dsp_gated_clock)
  );

  // Capture and status
  logic        beat_send;
  logic        beat_send_first;
  logic [87:0] beat_send_data;
  logic        window_open;
  logic        window_lost;
  logic [7:0]  window_count;
  logic [7:0]  lost_count;
  logic [7:0]  burst_count;
  logic [31:0] tag_index;
  logic        tag_lost;
  logic [1:0]  tag_cause;
  logic        tag_toggle;
  logic        tag_live;

  rft_capture u_capture (
      .clk         (capture_clock),
      .rst_n       (sym_rst_n),
      .sym_running (sym_running),
      .dsp_running (dsp_running_sym),
      .cap_valid   (cap_valid),
      .cap_start   (cap_start),
      .cap_err     (cap_err),
      .cap_tx      (cap_tx),
      .burst_busy  (burst_busy),
      .burst_end   (burst_end),
      .beat_send   (beat_send),
      .beat_first  (beat_send_first),
      .beat_data   (beat_send_data),
      .window_open (window_open),
      .window_lost (window_lost),
      .window_count(window_count),
      .lost_count  (lost_count),
      .burst_count (burst_count),
      .tag_index   (tag_index),
      .tag_lost    (tag_lost),
      .tag_cause   (tag_cause),
      .tag_toggle  (tag_toggle),
      .tag_live    (tag_live),
      .active      (capture_active)
  );

  // Beats into clk_dsp
  logic        beat_valid;
  logic        beat_first;
  logic [87:0] beat_data;
  logic        window_start;

  rft_rate_buffer u_rate_buffer (
      .clk_sym     (sym_clock),
      .sym_clear   (!sym_running),
      .send        (beat_send),
      .first       (beat_send_first),
      .data        (beat_send_data),
      .clk_dsp     (dsp_clock),
      .stage_clk   (dsp_gated_clock),
      .rst_dsp_n   (dsp_rst_n),
      .dsp_hold    (!dsp_running),
      .beat_valid  (beat_valid),
      .beat_first  (beat_first),
      .beat_data   (beat_data),
      .window_start(window_start)
  );

  // Burst sequence
  logic        command_send;
  logic [26:0] command_send_word;
  logic        reply_valid;
  logic [16:0] reply_word;

  rft_writeback u_writeback (
      .clk         (sym_gated_clock),
      .rst_n       (sym_rst_n),
      .sym_running (sym_running),
      .dsp_running (dsp_running_sym),
      .window_open (window_open),
      .window_lost (window_lost),
      .tap_req     (tap_req),
      .tap_we      (tap_we),
      .tap_addr    (tap_addr),
      .tap_wdata   (tap_wdata),
      .tap_ack     (tap_ack),
      .tap_rdata   (tap_rdata),
      .command_send(command_send),
      .command_word(command_send_word),
      .reply_valid (reply_valid),
      .reply_word  (reply_word),
      .busy        (burst_busy),
      .burst_end   (burst_end)
  );

  // Commands into clk_dsp
  logic        command_valid;
  logic [26:0] command_word;
  logic        tapin_valid;
  logic        rd_req;
  logic        abandon;
  logic        clear;

  rft_handoff #(
      .WIDTH(27)
  ) u_handoff_command (
      .src_clk  (sym_clock),
      .src_clear(!sym_running),
      .send     (command_send),
      .src_word (command_send_word),
      .dst_clk  (dsp_clock),
      .dst_hold (!dsp_running),
      .valid    (command_valid),
      .dst_word (command_word)
  );

  assign rd_req      = command_valid && command_word[26];
  assign abandon     = command_valid && command_word[25];
  assign tapin_valid = command_valid && !command_word[26] && !command_word[25];

  always_ff @(posedge dsp_gated_clock or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      clear <= 1'b1;
    end else begin
      clear <= !sym_running_dsp || abandon;
    end
  end

  // Replies into clk_sym
  logic        engine_done;
  logic        rd_resp;
  logic [15:0] rd_value;

  rft_handoff #(
      .WIDTH(17)
  ) u_handoff_reply (
      .src_clk  (dsp_clock),
      .src_clear(!dsp_running),
      .send     (engine_done || rd_resp),
      .src_word ({engine_done, rd_value}),
      .dst_clk  (sym_clock),
      .dst_hold (!sym_running),
      .valid    (reply_valid),
      .dst_word (reply_word)
  );

  // Ring segment
  logic       cfg_ack_ring;
  logic [3:0] cfg_step;
  logic [3:0] cfg_passes;
  logic [3:0] cfg_next_step;

  rft_ring u_ring (
      .clk          (ring_clock),
      .rst_n        (ring_rst_n),
      .ring_in_ctrl (ring_in_ctrl),
      .ring_in_data (ring_in_data),
      .ring_out_ctrl(ring_out_ctrl),
      .ring_out_data(ring_out_data),
      .window_count (window_count),
      .lost_count   (lost_count),
      .burst_count  (burst_count),
      .busy         (burst_busy),
      .tag_index    (tag_index),
      .tag_lost     (tag_lost),
      .tag_cause    (tag_cause),
      .tag_toggle   (tag_toggle),
      .tag_live     (tag_live),
      .cfg_req      (cfg_req),
      .cfg_ack      (cfg_ack_ring),
      .cfg_step     (cfg_step),
      .cfg_passes   (cfg_passes),
      .cfg_next_step(cfg_next_step)
  );

  rft_sync u_sync_cfg_ack (
      .clk     (dsp_gated_clock),
      .rst_n   (dsp_rst_n),
      .data_in (cfg_ack_ring),
      .data_out(cfg_ack)
  );

  // Window memories
  logic [3:0]   err_sram_enable;
  logic [3:0]   err_sram_write;
  logic [35:0]  err_sram_addr;
  logic [127:0] err_sram_wdata;
  logic [15:0]  err_sram_wmask;
  logic [1:0]   tx_sram_enable;
  logic [1:0]   tx_sram_write;
  logic [17:0]  tx_sram_addr;
  logic [63:0]  tx_sram_wdata;
  logic [7:0]   tx_sram_wmask;
  logic         window_complete;
  logic         window_release;
  logic         eng_read;
  logic [8:0]   eng_read_addr;

  rft_window_writer u_window_writer (
      .clk            (dsp_gated_clock),
      .rst_n          (dsp_rst_n),
      .clear          (clear),
      .beat_valid     (beat_valid),
      .beat_first     (beat_first),
      .beat_data      (beat_data),
      .window_complete(window_complete),
      .window_release (window_release),
      .eng_read       (eng_read),
      .eng_read_addr  (eng_read_addr),
      .err_sram_enable(err_sram_enable),
      .err_sram_write (err_sram_write),
      .err_sram_addr  (err_sram_addr),
      .err_sram_wdata (err_sram_wdata),
      .err_sram_wmask (err_sram_wmask),
      .tx_sram_enable (tx_sram_enable),
      .tx_sram_write  (tx_sram_write),
      .tx_sram_addr   (tx_sram_addr),
      .tx_sram_wdata  (tx_sram_wdata),
      .tx_sram_wmask  (tx_sram_wmask)
  );

  logic [31:0] err_rdata0;
  logic [31:0] err_rdata1;
  logic [31:0] err_rdata2;
  logic [31:0] err_rdata3;
  logic [31:0] tx_rdata0;
  logic [31:0] tx_rdata1;

  rft_sram_512x32 u_err_sram0 (
      .clk        (dsp_gated_clock),
      .rst_n      (dsp_rst_n),
      .test_mode  (scan_mode),
      .test_enable(scan_en),
      .enable     (err_sram_enable[0]),
      .write      (err_sram_write[0]),
      .addr       (err_sram_addr[8:0]),
      .wdata      (err_sram_wdata[31:0]),
      .wmask      (err_sram_wmask[3:0]),
      .rdata      (err_rdata0)
  );

  rft_sram_512x32 u_err_sram1 (
      .clk        (dsp_gated_clock),
      .rst_n      (dsp_rst_n),
      .test_mode  (scan_mode),
      .test_enable(scan_en),
      .enable     (err_sram_enable[1]),
      .write      (err_sram_write[1]),
      .addr       (err_sram_addr[17:9]),
      .wdata      (err_sram_wdata[63:32]),
      .wmask      (err_sram_wmask[7:4]),
      .rdata      (err_rdata1)
  );

  rft_sram_512x32 u_err_sram2 (
      .clk        (dsp_gated_clock),
      .rst_n      (dsp_rst_n),
      .test_mode  (scan_mode),
      .test_enable(scan_en),
      .enable     (err_sram_enable[2]),
      .write      (err_sram_write[2]),
      .addr       (err_sram_addr[26:18]),
      .wdata      (err_sram_wdata[95:64]),
      .wmask      (err_sram_wmask[11:8]),
      .rdata      (err_rdata2)
  );

  rft_sram_512x32 u_err_sram3 (
      .clk        (dsp_gated_clock),
      .rst_n      (dsp_rst_n),
      .test_mode  (scan_mode),
      .test_enable(scan_en),
      .enable     (err_sram_enable[3]),
      .write      (err_sram_write[3]),
      .addr       (err_sram_addr[35:27]),
      .wdata      (err_sram_wdata[127:96]),
      .wmask      (err_sram_wmask[15:12]),
      .rdata      (err_rdata3)
  );

  rft_sram_512x32 u_tx_sram0 (
      .clk        (dsp_gated_clock),
      .rst_n      (dsp_rst_n),
      .test_mode  (scan_mode),
      .test_enable(scan_en),
      .enable     (tx_sram_enable[0]),
      .write      (tx_sram_write[0]),
      .addr       (tx_sram_addr[8:0]),
      .wdata      (tx_sram_wdata[31:0]),
      .wmask      (tx_sram_wmask[3:0]),
      .rdata      (tx_rdata0)
  );

  rft_sram_512x32 u_tx_sram1 (
      .clk        (dsp_gated_clock),
      .rst_n      (dsp_rst_n),
      .test_mode  (scan_mode),
      .test_enable(scan_en),
      .enable     (tx_sram_enable[1]),
      .write      (tx_sram_write[1]),
      .addr       (tx_sram_addr[17:9]),
      .wdata      (tx_sram_wdata[63:32]),
      .wmask      (tx_sram_wmask[7:4]),
      .rdata      (tx_rdata1)
  );

  // Tap memory
  logic        taps_complete;
  logic        eng_tap_enable;
  logic        eng_tap_write;
  logic [8:0]  eng_tap_addr;
  logic [31:0] eng_tap_wdata;
  logic [31:0] eng_tap_rdata;
  logic        eng_tap_read;
  logic [8:0]  eng_tap_read_addr;
  logic [31:0] eng_tap_read_data;
  logic        tap_sram_enable;
  logic        tap_sram_write;
  logic [8:0]  tap_sram_addr;
  logic [31:0] tap_sram_wdata;
  logic [3:0]  tap_sram_wmask;
  logic [31:0] tap_sram_rdata;
  logic        tap_sram_read;
  logic [8:0]  tap_sram_read_addr;
  logic [31:0] tap_sram_read_data;

  rft_tap_store u_tap_store (
      .clk            (dsp_gated_clock),
      .rst_n          (dsp_rst_n),
      .clear          (clear),
      .tapin_valid    (tapin_valid),
      .tapin_addr     (command_word[24:16]),
      .tapin_value    (command_word[15:0]),
      .taps_complete  (taps_complete),
      .taps_taken     (engine_done),
      .eng_tap_enable (eng_tap_enable),
      .eng_tap_write  (eng_tap_write),
      .eng_tap_addr   (eng_tap_addr),
      .eng_tap_wdata  (eng_tap_wdata),
      .eng_tap_rdata  (eng_tap_rdata),
      .eng_tap_read   (eng_tap_read),
      .eng_tap_read_addr(eng_tap_read_addr),
      .eng_tap_read_data(eng_tap_read_data),
      .rd_req         (rd_req),
      .rd_addr        (command_word[24:16]),
      .rd_resp        (rd_resp),
      .rd_value       (rd_value),
      .tap_sram_enable(tap_sram_enable),
      .tap_sram_write (tap_sram_write),
      .tap_sram_addr  (tap_sram_addr),
      .tap_sram_wdata (tap_sram_wdata),
      .tap_sram_wmask (tap_sram_wmask),
      .tap_sram_rdata (tap_sram_rdata),
      .tap_sram_read  (tap_sram_read),
      .tap_sram_read_addr(tap_sram_read_addr),
      .tap_sram_read_data(tap_sram_read_data)
  );

  rft_tap_sram u_tap_sram (
      .clk        (dsp_gated_clock),
      .rst_n      (dsp_rst_n),
      .test_mode  (scan_mode),
      .test_enable(scan_en),
      .enable     (tap_sram_enable),
      .write      (tap_sram_write),
      .addr       (tap_sram_addr),
      .wdata      (tap_sram_wdata),
      .wmask      (tap_sram_wmask),
      .rdata      (tap_sram_rdata),
      .read_enable(tap_sram_read),
      .read_addr  (tap_sram_read_addr),
      .read_data  (tap_sram_read_data)
  );

  // Engine
  rft_engine #(
      .LANES(LANES)
  ) u_engine (
      .clk            (dsp_gated_clock),
      .rst_n          (dsp_rst_n),
      .clear          (clear),
      .test_enable    (scan_en),
      .window_start   (window_start),
      .window_complete(window_complete),
      .taps_complete  (taps_complete),
      .engine_done    (engine_done),
      .window_release (window_release),
      .cfg_req        (cfg_req),
      .cfg_ack        (cfg_ack),
      .cfg_step       (cfg_step),
      .cfg_passes     (cfg_passes),
      .cfg_next_step  (cfg_next_step),
      .eng_read       (eng_read),
      .eng_read_addr  (eng_read_addr),
      .err_rdata0     (err_rdata0),
      .err_rdata1     (err_rdata1),
      .err_rdata2     (err_rdata2),
      .err_rdata3     (err_rdata3),
      .tx_rdata0      (tx_rdata0),
      .tx_rdata1      (tx_rdata1),
      .eng_tap_enable (eng_tap_enable),
      .eng_tap_write  (eng_tap_write),
      .eng_tap_addr   (eng_tap_addr),
      .eng_tap_wdata  (eng_tap_wdata),
      .eng_tap_rdata  (eng_tap_rdata),
      .eng_tap_read   (eng_tap_read),
      .eng_tap_read_addr(eng_tap_read_addr),
      .eng_tap_read_data(eng_tap_read_data)
  );

endmodule
