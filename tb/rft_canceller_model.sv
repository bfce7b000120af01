// Canceller on the tap port, with four-phase and burst order checks

`timescale 1ns/1ps

module rft_canceller_model (
  input  logic        clk_sym,
  input  logic        tap_req,
  input  logic        tap_we,
  input  logic [8:0]  tap_addr,
  input  logic [15:0] tap_wdata,
  output logic        tap_ack,
  output logic [15:0] tap_rdata
);

  localparam int TRANSFERS = 448;
  localparam real DRIVE_NS = 1.0;

  typedef enum logic [1:0] {IDLE, WAITING, ACKED, SPURIOUS} state_t;

  // Set by the testbench
  int          max_delay;
  int          slow_transfer;
  int          slow_delay;
  logic [15:0] taps [0:511];
  logic [15:0] expected [0:TRANSFERS-1];
  logic [15:0] alternative [0:TRANSFERS-1];
  bit          frozen;
  bit          checking;
  bit          withdraw_allowed;
  int          race_every;

  // Progress of the current burst
  int      reads;
  int      writes;
  int      reads_acked;
  int      writes_acked;
  int      errors;
  bit      expected_ok;
  bit      alternative_ok;
  realtime first_write_time;
  realtime last_read_ack_time;
  realtime last_write_ack_time;

  state_t      state;
  int          countdown;
  bit          req_prev;
  bit          ack_prev;
  bit          ack_before_prev;
  bit          taken;
  logic [25:0] held;
  logic [15:0] answer;
  int          spurious_cycles;
  int          completed;
  int          races;
  int          held_acks;

  function automatic logic [8:0] address_of(int index);
    return 9'((index / 112) << 7 | (index % 112));
  endfunction

  function automatic int draw_delay();
    int roll;
    if (max_delay == 0)
      return 0;
    roll = int'($urandom % 16);
    if (roll == 0)
      return max_delay;
    return int'($urandom % 4);
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t canceller: %s (addr %h we %b wdata %h, reads %0d writes %0d)",
             $realtime, what, tap_addr, tap_we, tap_wdata, reads, writes);
  endtask

  task automatic start_burst();
    reads = 0;
    writes = 0;
    reads_acked = 0;
    writes_acked = 0;
    frozen = 0;
    expected_ok = 1;
    alternative_ok = 1;
    first_write_time = 0;
    last_read_ack_time = 0;
    last_write_ack_time = 0;
  endtask

  task automatic raise_spurious(int cycles);
    spurious_cycles = cycles;
  endtask

  // New transfer checks
  task automatic accept();
    if (frozen)
      fail("request after the burst was abandoned or reset");
    if (tap_addr[6:0] > 7'd111)
      fail("address beyond tap 111");

    if (!tap_we) begin
      if (tap_wdata != 16'h0)
        fail("tap_wdata not 0 on a read");
      if (writes != 0)
        fail("read after the writeback began");
      else if (reads >= TRANSFERS)
        fail("more than 448 reads");
      else if (tap_addr != address_of(reads))
        fail($sformatf("read out of order, expected address %h", address_of(reads)));
      answer = taps[tap_addr];
      reads++;
    end else begin
      if (reads != TRANSFERS)
        fail("write before all 448 reads");
      else if (writes >= TRANSFERS)
        fail("more than 448 writes");
      else if (tap_addr != address_of(writes))
        fail($sformatf("write out of order, expected address %h", address_of(writes)));
      else begin
        expected_ok &= tap_wdata == expected[writes];
        alternative_ok &= tap_wdata == alternative[writes];
        if (!expected_ok && !alternative_ok)
          fail($sformatf("write value, expected %h", expected[writes]));
      end
      if (writes == 0)
        first_write_time = $realtime;
      taps[tap_addr] = tap_wdata;
      writes++;
    end
  endtask

  initial begin
    tap_ack = 1'b0;
    tap_rdata = 16'h0;
    max_delay = 0;
    slow_transfer = -1;
    slow_delay = 0;
    frozen = 0;
    checking = 0;
    errors = 0;
    state = IDLE;
    countdown = 0;
    req_prev = 0;
    ack_prev = 0;
    ack_before_prev = 0;
    taken = 0;
    held = '0;
    answer = '0;
    spurious_cycles = 0;
    withdraw_allowed = 0;
    race_every = 0;
    completed = 0;
    races = 0;
    held_acks = 0;
    start_burst();

    forever begin
      @(posedge clk_sym);

      // Four-phase rules as the block saw them
      if (!checking) begin
        req_prev = 0;
        ack_before_prev = ack_prev;
        ack_prev = tap_ack;
        continue;
      end
      if (tap_req === 1'bx || tap_we === 1'bx || ^tap_addr === 1'bx || ^tap_wdata === 1'bx)
        fail("unknown value on the tap port");
      // The block acts on the edge after it samples tap_ack, so a request may
      // rise on the edge where tap_ack is first sampled high, but not later
      if (tap_req && !req_prev && ack_prev && ack_before_prev)
        fail("tap_req raised while tap_ack was high");
      if (tap_req && req_prev && {tap_we, tap_addr, tap_wdata} != held)
        fail("tap_we, tap_addr or tap_wdata changed while tap_req was high");
      if (tap_req)
        held = {tap_we, tap_addr, tap_wdata};
      if (tap_req && !req_prev) begin
        taken = 0;
        if (ack_prev && !ack_before_prev)
          races++;
      end

      // Block takes the acknowledge on this edge
      if (state == ACKED && tap_ack && !taken) begin
        taken = 1;
        if (!held[25]) begin
          reads_acked++;
          if (reads_acked == TRANSFERS)
            last_read_ack_time = $realtime;
        end else begin
          writes_acked++;
          if (writes_acked == TRANSFERS)
            last_write_ack_time = $realtime;
        end
      end

      // Only a reset may take a request back before its acknowledge
      if (!tap_req && req_prev && !taken && !withdraw_allowed)
        fail("tap_req fell before an acknowledge was taken");

      ack_before_prev = ack_prev;
      ack_prev = tap_ack;
      req_prev = tap_req;

      case (state)
        IDLE: begin
          if (tap_req) begin
            accept();
            countdown = draw_delay();
            if (slow_transfer == (tap_we ? TRANSFERS + writes - 1 : reads - 1))
              countdown = slow_delay;
            state = countdown == 0 ? ACKED : WAITING;
            taken = 0;
          end else if (spurious_cycles > 0) begin
            state = SPURIOUS;
          end
        end
        WAITING: begin
          countdown--;
          if (countdown <= 0)
            state = ACKED;
        end
        ACKED: begin
          if (!tap_req && (max_delay == 0 || $urandom % 4 != 0)) begin
            state = IDLE;
            completed++;
            if (race_every > 0 && completed % race_every == 0) begin
              spurious_cycles = 1 + completed / race_every % 3;
              // Even turns keep tap_ack high past the transfer. Odd turns drop
              // it for one cycle, so that it rises again just as the block
              // raises its next request.
              if (completed / race_every % 2 == 0) begin
                state = SPURIOUS;
                held_acks++;
              end
            end
          end
        end
        SPURIOUS: begin
          spurious_cycles--;
          if (spurious_cycles <= 0)
            state = IDLE;
        end
      endcase

      #(DRIVE_NS);
      tap_ack = state == ACKED || state == SPURIOUS;
      tap_rdata = state == ACKED ? answer : 16'($urandom);
    end
  end

endmodule
