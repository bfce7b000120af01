// Burst sequencer and tap port
//
// A window start begins the 448 tap reads, whose values go to the tap store
// through the command crossing. After the engine reports its passes, each tap
// is fetched back from the tap store and written over the tap port in the same
// address order. A lost window or a clk_dsp reset abandons the burst: the
// transfer in progress ends, and the abandon command clears the clk_dsp units.

module rft_writeback (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sym_running,
    input  logic        dsp_running,

    input  logic        window_open,
    input  logic        window_lost,

    output logic        tap_req,
    output logic        tap_we,
    output logic [8:0]  tap_addr,
    output logic [15:0] tap_wdata,
    input  logic        tap_ack,
    input  logic [15:0] tap_rdata,

    output logic        command_send,
    output logic [26:0] command_word,
    input  logic        reply_valid,
    input  logic [16:0] reply_word,

    output logic        busy,
    output logic        burst_end
);

  localparam logic [6:0] LAST_TAP  = 7'd111;
  localparam logic [8:0] LAST_ADDR = {2'd3, LAST_TAP};

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT_DONE,
    FETCH,
    WRITE,
    ABANDON
  } state_t;

  state_t state;

  // Port inputs
  logic        ack_q;
  logic [15:0] rdata_q;

  always_ff @(posedge clk) begin
    ack_q   <= tap_ack;
    rdata_q <= tap_rdata;
  end

  // Handshake status
  // An ack already high when tap_req rises belongs to no transfer, so a
  // transfer ends only on an ack seen after a low one.
  logic port_clear;
  logic ack_armed;
  logic port_free;
  logic transfer_done;
  logic raise;
  logic last_addr;
  logic [8:0] next_addr;
  logic engine_done;
  logic value_arrived;
  logic abandon_now;

  assign port_clear    = !sym_running || !dsp_running;
  assign port_free     = !tap_req && !ack_q;
  assign transfer_done = tap_req && ack_q && ack_armed;
  assign raise         = port_free && !port_clear && !abandon_now && (state == READ || state == WRITE);
  assign last_addr     = tap_addr == LAST_ADDR;
  assign next_addr     = (tap_addr[6:0] == LAST_TAP) ? {tap_addr[8:7] + 2'd1, 7'd0} : tap_addr + 9'd1;
  assign engine_done   = reply_valid && reply_word[16];
  assign value_arrived = reply_valid && !reply_word[16];

  // window_lost is capture's decision of this cycle, so no request rises after
  // the edge that sampled the loss. A window lost just after its start finds
  // the sequencer still in IDLE, hence the window_open term.
  assign abandon_now = (window_open || (state != IDLE && state != ABANDON)) && (window_lost || !dsp_running);

  always_ff @(posedge clk) begin
    ack_armed <= tap_req && (ack_armed || !ack_q);
  end

  // Burst sequence
  state_t state_next;

  always_comb begin
    state_next = state;
    if (abandon_now) begin
      state_next = ABANDON;
    end else begin
      case (state)
        IDLE: begin
          if (window_open) begin
            state_next = READ;
          end
        end
        READ: begin
          if (transfer_done && last_addr) begin
            state_next = WAIT_DONE;
          end
        end
        WAIT_DONE: begin
          if (engine_done) begin
            state_next = FETCH;
          end
        end
        FETCH: begin
          if (value_arrived) begin
            state_next = WRITE;
          end
        end
        WRITE: begin
          if (transfer_done && last_addr) begin
            state_next = IDLE;
          end else if (transfer_done) begin
            state_next = FETCH;
          end
        end
        default: begin
          if (port_free) begin
            state_next = IDLE;
          end
        end
      endcase
    end
  end

  // busy crosses to clk_ring, so it comes straight from a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy  <= 1'b0;
    end else begin
      state <= state_next;
      busy  <= state_next != IDLE;
    end
  end

  assign burst_end = state == WRITE && transfer_done && last_addr && !abandon_now;

  // Commands to the clk_dsp side
  // The word is {read request, abandon, address, value}, and a tap read value
  // has both flags low.
  logic send_tap;
  logic send_request;
  logic send_abandon;

  assign send_tap     = state == READ && transfer_done && !abandon_now;
  assign send_request = !abandon_now && ((state == WAIT_DONE && engine_done)
                                         || (state == WRITE && transfer_done && !last_addr));
  assign send_abandon = state == ABANDON && port_free;

  assign command_send = send_tap || send_request || send_abandon;

  assign command_word = {send_request, send_abandon, (state == WRITE) ? next_addr : tap_addr, rdata_q};

  // Tap request
  // The request also takes the clk_sym reset directly. At power-up the
  // reset-state chains are not yet valid, and the request must already be low
  // on the first edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_req <= 1'b0;
    end else if (port_clear) begin
      tap_req <= 1'b0;
    end else if (raise) begin
      tap_req <= 1'b1;
    end else if (transfer_done) begin
      tap_req <= 1'b0;
    end
  end

  // Transfer fields
  // A reset clears them only on an edge after tap_req is low, so the
  // canceller never sees a request with changed address or data.
  always_ff @(posedge clk) begin
    if (port_clear) begin
      if (!tap_req) begin
        tap_we    <= 1'b0;
        tap_addr  <= '0;
        tap_wdata <= '0;
      end
    end else if (state == IDLE && window_open) begin
      tap_we    <= 1'b0;
      tap_addr  <= '0;
      tap_wdata <= '0;
    end else if ((state == READ || state == WRITE) && transfer_done) begin
      tap_addr <= next_addr;
    end else if (state == FETCH && value_arrived) begin
      tap_we    <= 1'b1;
      tap_wdata <= reply_word[15:0];
    end
  end

endmodule
