// Gradient engine of the refresh tracker
//
// For each pass and pair the engine loads d = w - c of the pair's 112 taps into
// its lanes and streams the pair's window through a transmit history. The
// lanes multiply d by the history, an adder tree sums the products into S(n),
// and the residual r(n) is sent back to the lanes, which accumulate r x into
// one gradient per tap. After the last symbol the gradients update the
// current taps in the tap memory, and the next pair begins.
//
// Schedule of one pair, with the tap load of 56 words on both memory ports in
// the first 60 cycles of the stream:
//                       56 lanes       112 lanes
//   residual latency    4 symbols      8 symbols
//   stream              4104 cycles    2056 cycles
//   drain               2              3
//   update              61             61
//   pair                4167           2120

module rft_engine #(
    parameter int LANES = 56
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        test_enable,

    input  logic        window_start,
    input  logic        window_complete,
    input  logic        taps_complete,
    output logic        engine_done,
    output logic        window_release,

    output logic        cfg_req,
    input  logic        cfg_ack,
    input  logic [3:0]  cfg_step,
    input  logic [3:0]  cfg_passes,
    input  logic [3:0]  cfg_next_step,

    output logic        eng_read,
    output logic [8:0]  eng_read_addr,
    input  logic [31:0] err_rdata0,
    input  logic [31:0] err_rdata1,
    input  logic [31:0] err_rdata2,
    input  logic [31:0] err_rdata3,
    input  logic [31:0] tx_rdata0,
    input  logic [31:0] tx_rdata1,

    output logic        eng_tap_enable,
    output logic        eng_tap_write,
    output logic [8:0]  eng_tap_addr,
    output logic [31:0] eng_tap_wdata,
    input  logic [31:0] eng_tap_rdata,
    output logic        eng_tap_read,
    output logic [8:0]  eng_tap_read_addr,
    input  logic [31:0] eng_tap_read_data
);

    localparam int TAPS          = 112;
    localparam int WORDS         = TAPS / 2;
    localparam int ECHO_TAPS     = 64;
    localparam int NEXT_TAPS     = 16;
    localparam int SYMBOLS       = 2048;
    localparam int FIRST_SYMBOL  = 63;
    localparam int TAPS_PER_LANE = TAPS / LANES;
    localparam int GROUP_SIZE    = 7;
    localparam int GROUPS        = (LANES + GROUP_SIZE - 1) / GROUP_SIZE;
    localparam int SLOT_BITS     = (TAPS_PER_LANE > 1) ? $clog2(TAPS_PER_LANE) : 1;

    localparam int PRODUCT_WIDTH = 19;
    localparam int SUM_WIDTH     = 25;
    localparam int GRADIENT_WIDTH = 24;

    function automatic int tree_nodes(input int stage);
        int count;
        count = LANES;
        for (int level = 0; level < stage; level++) begin
            count = (count + 3) / 4;
        end
        return count;
    endfunction

    function automatic int tree_depth();
        int depth;
        depth = 0;
        for (int level = 0; level < 8; level++) begin
            if (tree_nodes(level) > 1) begin
                depth = level + 1;
            end
        end
        return depth;
    endfunction

    // The residual of symbol n must reach the lanes at the start of a symbol
    // slot, so PAD cycles are added after the sum to round its latency up to
    // whole symbols. DELAY is that latency in symbols, counted at the history.
    // With one tap a lane the residual has no spare cycle, so it is registered
    // once before the group copies (RESIDUAL_STAGES).
    localparam int TREE_STAGES  = tree_depth();
    localparam int RESIDUAL_STAGES = (TAPS_PER_LANE == 1) ? 1 : 0;
    localparam int PAD          = (TAPS_PER_LANE - (2 + TREE_STAGES + RESIDUAL_STAGES) % TAPS_PER_LANE)
                                % TAPS_PER_LANE;
    localparam int DELAY        = (TAPS_PER_LANE + 2 + TREE_STAGES + RESIDUAL_STAGES + PAD) / TAPS_PER_LANE;
    localparam int LAST_EVENT   = SYMBOLS - 1 + DELAY;
    localparam int ECHO_DEPTH   = ECHO_TAPS + DELAY;
    localparam int CROSSTALK_DEPTH   = NEXT_TAPS + DELAY;

    // The tap load must finish before the products of symbol 63. Both ports
    // read one word a cycle, so the load fits the history fill at either lane
    // count and the stream starts with it.
    localparam int LOAD_READS   = WORDS;
    localparam int DRAIN_CYCLES = (TAPS_PER_LANE == 1) ? 3 : 2;
    localparam int UPDATE_LAST  = WORDS + 4;

    typedef struct packed {
        logic negative;
        logic two;
        logic one;
    } symbol_t;

    function automatic symbol_t decode_symbol(input logic [2:0] code);
        symbol_t value;
        value = '0;
        case (code)
            3'b001: begin
                value.one = 1'b1;
            end
            3'b010: begin
                value.two = 1'b1;
            end
            3'b111: begin
                value.negative = 1'b1;
                value.one      = 1'b1;
            end
            3'b110: begin
                value.negative = 1'b1;
                value.two      = 1'b1;
            end
            default: begin
                value = '0;
            end
        endcase
        return value;
    endfunction

    // Products by a symbol are returned inverted for a negative symbol, with
    // the negate's +1 left to the adder that takes them as a carry in.
    function automatic logic [PRODUCT_WIDTH-1:0] scale_tap(input logic [16:0] tap, input symbol_t x);
        logic [PRODUCT_WIDTH-1:0] magnitude;
        magnitude = '0;
        if (x.two) begin
            magnitude = PRODUCT_WIDTH'($signed(tap)) <<< 1;
        end else if (x.one) begin
            magnitude = PRODUCT_WIDTH'($signed(tap));
        end
        return x.negative ? ~magnitude : magnitude;
    endfunction

    function automatic logic [11:0] scale_residual(input logic [9:0] residual, input symbol_t x);
        logic [11:0] magnitude;
        magnitude = '0;
        if (x.two) begin
            magnitude = 12'($signed(residual)) <<< 1;
        end else if (x.one) begin
            magnitude = 12'($signed(residual));
        end
        return x.negative ? ~magnitude : magnitude;
    endfunction

    // The bit below the kept ones, which decides round_s for s of 1 and above
    function automatic logic half_bit(input logic [23:0] gradient, input logic [3:0] shift);
        logic [24:0] extended;
        extended = {gradient, 1'b0};
        return extended[{1'b0, shift}];
    endfunction

    // A quotient beyond 17 bits saturates the tap whatever its value, so it is
    // clamped there to keep the update adder short.
    function automatic logic [16:0] clamp_quotient(input logic [23:0] quotient);
        if (!quotient[23] && quotient[22:16] != 7'h00) begin
            return 17'h0ffff;
        end else if (quotient[23] && quotient[22:16] != 7'h7f) begin
            return 17'h10000;
        end
        return quotient[16:0];
    endfunction

    function automatic logic [15:0] update_tap(input logic [15:0] tap, input logic [16:0] quotient,
                                               input logic round_bit);
        logic signed [17:0] total;
        total = 18'($signed(tap)) + 18'($signed(quotient)) + 18'(round_bit);
        if (total > 18'sd32767) begin
            return 16'h7fff;
        end else if (total < -18'sd32768) begin
            return 16'h8000;
        end
        return total[15:0];
    endfunction

    // Configuration handshake
    // A window start while the request is out makes its answer stale, so we
    // take that answer without using it and ask again once cfg_ack falls. A
    // window start during the passes is ignored.
    logic       need_config;
    logic       stale_config;
    logic       config_valid;
    logic [3:0] step_shift;
    logic [3:0] next_step;
    logic [3:0] pass_total;
    logic       running;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_req      <= 1'b0;
            need_config  <= 1'b0;
            stale_config <= 1'b0;
            config_valid <= 1'b0;
            step_shift   <= 4'd0;
            next_step    <= 4'd0;
            pass_total   <= 4'd0;
        end else if (clear) begin
            cfg_req      <= 1'b0;
            need_config  <= 1'b0;
            stale_config <= 1'b0;
            config_valid <= 1'b0;
        end else begin
            if (cfg_req && cfg_ack) begin
                step_shift   <= cfg_step;
                next_step    <= cfg_next_step;
                pass_total   <= cfg_passes;
                cfg_req      <= 1'b0;
                need_config  <= stale_config | (window_start & ~running);
                config_valid <= ~stale_config & ~(window_start & ~running);
                stale_config <= 1'b0;
            end else if (window_start && !running) begin
                need_config  <= 1'b1;
                config_valid <= 1'b0;
                stale_config <= cfg_req;
            end else if (need_config && !cfg_req && !cfg_ack) begin
                cfg_req <= 1'b1;
            end

            if (engine_done) begin
                config_valid <= 1'b0;
            end
        end
    end

    // Sequencer
    typedef enum logic [1:0] {
        IDLE,
        STREAM,
        DRAIN,
        UPDATE
    } state_t;

    state_t               state;
    logic [3:0]           pass_index;
    logic [1:0]           pair;
    logic [6:0]           load_count;
    logic [11:0]          symbol;
    logic [SLOT_BITS-1:0] slot;
    logic [2:0]           drain_count;
    logic [6:0]           update_count;
    logic                 start_passes;
    logic                 last_event;
    logic                 pair_done;

    assign running      = state != IDLE;
    assign start_passes = state == IDLE && window_complete && taps_complete && config_valid && !engine_done;
    assign last_event   = state == STREAM && symbol == 12'(LAST_EVENT)
                        && slot == SLOT_BITS'(TAPS_PER_LANE - 1);
    assign pair_done    = state == UPDATE && update_count == 7'(UPDATE_LAST);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            pass_index     <= 4'd0;
            pair           <= 2'd0;
            load_count     <= 7'd0;
            symbol         <= 12'd0;
            slot           <= '0;
            drain_count    <= 3'd0;
            update_count   <= 7'd0;
            engine_done    <= 1'b0;
            window_release <= 1'b0;
        end else if (clear) begin
            state          <= IDLE;
            engine_done    <= 1'b0;
            window_release <= 1'b0;
        end else begin
            engine_done    <= 1'b0;
            window_release <= 1'b0;

            case (state)
                IDLE: begin
                    if (start_passes) begin
                        if (pass_total == 4'd0) begin
                            engine_done    <= 1'b1;
                            window_release <= 1'b1;
                        end else begin
                            state      <= STREAM;
                            pass_index <= 4'd0;
                            pair       <= 2'd0;
                            load_count <= 7'd0;
                            symbol     <= 12'd0;
                            slot       <= '0;
                        end
                    end
                end

                STREAM: begin
                    if (load_count != 7'(LOAD_READS)) begin
                        load_count <= load_count + 7'd1;
                    end
                    if (slot == SLOT_BITS'(TAPS_PER_LANE - 1)) begin
                        slot   <= '0;
                        symbol <= symbol + 12'd1;
                    end else begin
                        slot <= slot + SLOT_BITS'(1);
                    end
                    if (last_event) begin
                        state       <= DRAIN;
                        drain_count <= 3'(DRAIN_CYCLES - 1);
                    end
                end

                DRAIN: begin
                    drain_count <= drain_count - 3'd1;
                    if (drain_count == 3'd0) begin
                        state        <= UPDATE;
                        update_count <= 7'd0;
                    end
                end

                UPDATE: begin
                    update_count <= update_count + 7'd1;
                    if (pair_done) begin
                        load_count <= 7'd0;
                        symbol     <= 12'd0;
                        slot       <= '0;
                        pair       <= pair + 2'd1;
                        state      <= STREAM;
                        if (pair == 2'd3) begin
                            pass_index <= pass_index + 4'd1;
                            if (pass_index + 4'd1 == pass_total) begin
                                state          <= IDLE;
                                engine_done    <= 1'b1;
                                window_release <= 1'b1;
                            end
                        end
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    // Symbol events, one per cycle of the stream
    // An event is issued with the window read of its word, waits a cycle, has
    // its word arrive in the next, and meets the lanes in the history stage.
    logic                 stream_event;
    logic                 issue_valid;
    logic [SLOT_BITS-1:0] issue_slot;
    logic [1:0]           issue_offset;
    logic                 issue_gradient;
    logic                 wait_valid;
    logic [SLOT_BITS-1:0] wait_slot;
    logic [1:0]           wait_offset;
    logic                 wait_gradient;
    logic                 arrive_valid;
    logic [SLOT_BITS-1:0] arrive_slot;
    logic [1:0]           arrive_offset;
    logic                 arrive_gradient;
    logic                 history_valid;
    logic [SLOT_BITS-1:0] history_slot;

    assign stream_event = state == STREAM;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid      <= 1'b0;
            issue_slot       <= '0;
            issue_offset        <= 2'd0;
            issue_gradient   <= 1'b0;
            eng_read      <= 1'b0;
            eng_read_addr <= 9'd0;
            wait_valid     <= 1'b0;
            wait_slot      <= '0;
            wait_offset       <= 2'd0;
            wait_gradient  <= 1'b0;
            arrive_valid     <= 1'b0;
            arrive_slot      <= '0;
            arrive_offset       <= 2'd0;
            arrive_gradient  <= 1'b0;
            history_valid <= 1'b0;
            history_slot  <= '0;
        end else if (clear) begin
            issue_valid      <= 1'b0;
            eng_read      <= 1'b0;
            wait_valid     <= 1'b0;
            arrive_valid     <= 1'b0;
            history_valid <= 1'b0;
        end else begin
            issue_valid    <= stream_event;
            issue_slot     <= slot;
            issue_offset      <= symbol[1:0];
            issue_gradient <= stream_event && symbol >= 12'(FIRST_SYMBOL + DELAY) && symbol <= 12'(LAST_EVENT);
            eng_read    <= stream_event && slot == '0 && symbol[1:0] == 2'd0 && symbol < 12'(SYMBOLS);
            if (stream_event) begin
                eng_read_addr <= symbol[10:2];
            end

            wait_valid     <= issue_valid;
            wait_slot      <= issue_slot;
            wait_offset       <= issue_offset;
            wait_gradient  <= issue_gradient;
            arrive_valid     <= wait_valid;
            arrive_slot      <= wait_slot;
            arrive_offset       <= wait_offset;
            arrive_gradient  <= wait_gradient;
            history_valid <= arrive_valid;
            history_slot  <= arrive_slot;
        end
    end

    // Transmit history
    // History k takes pair (p + k) mod 4, so tap 64 + 16j + m always reads
    // position m of history j + 1 whatever the pair.
    logic [31:0]       err_word [4];
    logic [31:0]       tx_word [2];
    logic [3:0][2:0]   pair_code;
    logic              history_load;
    logic [7:0]        error_in;
    symbol_t           echo_history [ECHO_DEPTH];
    symbol_t           crosstalk_history [3][CROSSTALK_DEPTH];
    logic [7:0]        error_delay [DELAY];

    assign err_word[0]  = err_rdata0;
    assign err_word[1]  = err_rdata1;
    assign err_word[2]  = err_rdata2;
    assign err_word[3]  = err_rdata3;
    assign tx_word[0]   = tx_rdata0;
    assign tx_word[1]   = tx_rdata1;
    assign history_load = arrive_valid && arrive_slot == '0;
    assign error_in     = err_word[pair][8*arrive_offset +: 8];

    for (genvar source = 0; source < 4; source++) begin : symbol_code
        assign pair_code[source] = tx_word[source / 2][16*arrive_offset[1] + 6*(source % 2) + 3*arrive_offset[0] +: 3];
    end

    always_ff @(posedge clk) begin
        if (history_load) begin
            echo_history[0] <= decode_symbol(pair_code[pair]);
            for (int position = 1; position < ECHO_DEPTH; position++) begin
                echo_history[position] <= echo_history[position - 1];
            end
            for (int history = 0; history < 3; history++) begin
                crosstalk_history[history][0] <= decode_symbol(pair_code[pair + 2'(history + 1)]);
                for (int position = 1; position < CROSSTALK_DEPTH; position++) begin
                    crosstalk_history[history][position] <= crosstalk_history[history][position - 1];
                end
            end
            error_delay[0] <= error_in;
            for (int position = 1; position < DELAY; position++) begin
                error_delay[position] <= error_delay[position - 1];
            end
        end
    end

    // Symbols seen by each tap, now and DELAY symbols later
    logic [TAPS-1:0][2:0] tap_symbol;
    logic [TAPS-1:0][2:0] tap_symbol_late;

    for (genvar tap = 0; tap < TAPS; tap++) begin : tap_source
        if (tap < ECHO_TAPS) begin : echo
            assign tap_symbol[tap]      = echo_history[tap];
            assign tap_symbol_late[tap] = echo_history[tap + DELAY];
        end else begin : crosstalk
            localparam int HISTORY = (tap - ECHO_TAPS) / NEXT_TAPS;
            localparam int POSITION = (tap - ECHO_TAPS) % NEXT_TAPS;
            assign tap_symbol[tap]      = crosstalk_history[HISTORY][POSITION];
            assign tap_symbol_late[tap] = crosstalk_history[HISTORY][POSITION + DELAY];
        end
    end

    // Lane taps, products and gradients seen from outside the lanes
    logic [TAPS-1:0][16:0]                 tap_delta;
    logic [TAPS-1:0][GRADIENT_WIDTH-1:0]   tap_gradient;
    logic [LANES-1:0][PRODUCT_WIDTH-1:0]   lane_product;
    logic [LANES-1:0]                      lane_negative;

    // Tap memory ports
    // Port 0 reads and writes, port 1 only reads, and both reach the memory
    // through the tap store unchanged, with the read word two cycles after the
    // read. We register the words on arrival, so a read in port cycle P is used
    // in P+3. The load reads the current word on port 0 and the burst-time
    // word on port 1 together. An update word is read on port 1 in P, rounded
    // in P+2, summed in P+3 and written on port 0 in P+5, one word a cycle.
    logic        port_load;
    logic        port_update;
    logic [1:0]  load_wait;
    logic [3:0]  update_wait;
    logic [8:0]  tap_addr_wait [4];
    logic [31:0] tap_word;
    logic [31:0] read_word;
    logic        next_enable;
    logic        next_write;
    logic [8:0]  next_addr;
    logic [31:0] next_wdata;
    logic        next_read;
    logic [8:0]  next_read_addr;
    logic        next_load;
    logic        next_update;
    logic [8:0]  pair_base;
    logic [16:0] rounded_quotient [2];
    logic        rounded_bit [2];
    logic [31:0] update_word;
    logic        port_update_next;
    logic        update_next_wait;
    logic [3:0]  update_shift;

    assign pair_base = 9'(pair) * 9'd56;

    always_comb begin
        next_enable    = 1'b0;
        next_write     = 1'b0;
        next_addr      = eng_tap_addr;
        next_wdata     = eng_tap_wdata;
        next_read      = 1'b0;
        next_read_addr = eng_tap_read_addr;
        next_load      = 1'b0;
        next_update    = 1'b0;

        if (state == STREAM && load_count != 7'(LOAD_READS)) begin
            next_enable    = 1'b1;
            next_addr      = pair_base + 9'(load_count);
            next_read      = 1'b1;
            next_read_addr = 9'd256 + pair_base + 9'(load_count);
            next_load      = 1'b1;
        end else if (update_wait[3]) begin
            next_enable = 1'b1;
            next_write  = 1'b1;
            next_addr   = tap_addr_wait[3];
            next_wdata  = update_word;
        end

        if (state == UPDATE && update_count < 7'(WORDS)) begin
            next_read      = 1'b1;
            next_read_addr = pair_base + 9'(update_count);
            next_update    = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eng_tap_enable    <= 1'b0;
            eng_tap_write     <= 1'b0;
            eng_tap_addr      <= 9'd0;
            eng_tap_read      <= 1'b0;
            eng_tap_read_addr <= 9'd0;
            port_load         <= 1'b0;
            port_update       <= 1'b0;
            load_wait         <= '0;
            update_wait       <= '0;
        end else if (clear) begin
            eng_tap_enable    <= 1'b0;
            eng_tap_write     <= 1'b0;
            eng_tap_read      <= 1'b0;
            port_load         <= 1'b0;
            port_update       <= 1'b0;
            load_wait         <= '0;
            update_wait       <= '0;
        end else begin
            eng_tap_enable    <= next_enable;
            eng_tap_write     <= next_write;
            eng_tap_addr      <= next_addr;
            eng_tap_read      <= next_read;
            eng_tap_read_addr <= next_read_addr;
            port_load         <= next_load;
            port_update       <= next_update;
            load_wait         <= {load_wait[0], port_load};
            update_wait       <= {update_wait[2:0], port_update};
        end
    end

    always_ff @(posedge clk) begin
        eng_tap_wdata    <= next_wdata;
        tap_word         <= eng_tap_rdata;
        read_word        <= eng_tap_read_data;
        tap_addr_wait[0] <= eng_tap_read_addr;
        for (int stage = 1; stage < 4; stage++) begin
            tap_addr_wait[stage] <= tap_addr_wait[stage - 1];
        end
    end

    // Tap load, d = w - c of the word pair arriving from the two ports
    logic [16:0] load_even;
    logic [16:0] load_odd;

    assign load_even = 17'($signed(tap_word[15:0])) - 17'($signed(read_word[15:0]));
    assign load_odd  = 17'($signed(tap_word[31:16])) - 17'($signed(read_word[31:16]));

    // Step of the word under update
    // Words 32 to 55 of a pair hold the NEXT taps, which take next_step unless it is 0.
    always_ff @(posedge clk) begin
        port_update_next <= next_update & update_count[5];
        update_next_wait <= port_update_next;
        if (update_wait[0]) begin
            update_shift <= (update_next_wait && next_step != 4'd0) ? next_step : step_shift;
        end
    end

    // Tap update, w + round_s(g) saturated
    always_ff @(posedge clk) begin
        if (update_wait[1]) begin
            for (int index = 0; index < 2; index++) begin
                rounded_quotient[index] <= clamp_quotient($signed(tap_gradient[index]) >>> update_shift);
                rounded_bit[index]      <= half_bit(tap_gradient[index], update_shift);
            end
        end
        if (update_wait[2]) begin
            update_word <= {update_tap(read_word[31:16], rounded_quotient[1], rounded_bit[1]),
                            update_tap(read_word[15:0], rounded_quotient[0], rounded_bit[0])};
        end
    end

    // Lane control, one copy per group
    // The copies, like the residual's, bound the fan-out of each bit to one
    // group of seven lanes, so synthesis must keep them apart.
    logic                 lanes_enable;
    logic [GROUPS-1:0]    group_load;
    logic [GROUPS-1:0]    group_shift;
    // group_slot is not read with one tap per lane
    /* verilator lint_off UNUSEDSIGNAL */
    logic [SLOT_BITS-1:0] group_slot [GROUPS];
    /* verilator lint_on UNUSEDSIGNAL */
    logic [GROUPS-1:0]    group_gradient;
    logic [GROUPS-1:0]    group_add;
    logic [9:0]           group_residual [GROUPS];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lanes_enable   <= 1'b0;
            group_load     <= '0;
            group_shift    <= '0;
            group_gradient <= '0;
            group_add      <= '0;
            for (int group = 0; group < GROUPS; group++) begin
                group_slot[group] <= '0;
            end
        end else begin
            lanes_enable <= running;
            for (int group = 0; group < GROUPS; group++) begin
                group_load[group]     <= load_wait[1];
                group_shift[group]    <= load_wait[1] | update_wait[0];
                group_slot[group]     <= arrive_slot;
                group_gradient[group] <= arrive_valid & arrive_gradient;
                group_add[group]      <= group_gradient[group];
            end
        end
    end

    // Lanes
    for (genvar group = 0; group < GROUPS; group++) begin : lane_group
        logic group_clk;

        rft_clock_gate u_group_gate (
            .clk         (clk),
            .enable      (lanes_enable),
            .test_enable (test_enable),
            .gated_clk   (group_clk)
        );

        for (genvar member = 0; member < GROUP_SIZE; member++) begin : lane
            localparam int LANE = group * GROUP_SIZE + member;
            localparam int BASE = LANE * TAPS_PER_LANE;

            if (LANE < LANES) begin : active
                logic [16:0]               delta;
                symbol_t                   symbol_now;
                symbol_t                   symbol_late;
                logic [PRODUCT_WIDTH-1:0]  product;
                logic                      product_negative;
                logic [11:0]               correlation;
                logic                      correlation_negative;
                logic [GRADIENT_WIDTH-1:0] head;
                logic [12:0]               low_sum;
                logic [11:0]               high_sum;
                logic [GRADIENT_WIDTH-1:0] gradient_sum;

                if (TAPS_PER_LANE == 1) begin : single
                    assign delta       = tap_delta[BASE];
                    assign symbol_now  = tap_symbol[BASE];
                    assign symbol_late = tap_symbol_late[BASE];
                end else begin : shared
                    assign delta       = tap_delta[BASE + int'(group_slot[group])];
                    assign symbol_now  = tap_symbol[BASE + int'(group_slot[group])];
                    assign symbol_late = tap_symbol_late[BASE + int'(group_slot[group])];
                end

                // Products, registered ahead of the tree and the accumulators
                always_ff @(posedge group_clk) begin
                    product              <= scale_tap(delta, symbol_now);
                    product_negative     <= symbol_now.negative;
                    correlation          <= scale_residual(group_residual[group], symbol_late);
                    correlation_negative <= symbol_late.negative;
                end

                assign lane_product[LANE]  = product;
                assign lane_negative[LANE] = product_negative;

                // Accumulator add
                // The lane's gradients rotate by one tap for every add, so the
                // adder always takes the first and no operand mux sits in the
                // loop. The upper half is picked from its value minus one, plus
                // zero or plus one by the lower half's carry and the sign of
                // the product, which leaves a 12-bit carry chain in the loop.
                assign head    = tap_gradient[BASE];
                assign low_sum = {1'b0, head[11:0]} + {1'b0, correlation} + 13'(correlation_negative);

                if (TAPS_PER_LANE > 1) begin : rotate
                    always_comb begin
                        case ({low_sum[12], correlation[11]})
                            2'b10:   high_sum = head[23:12] + 12'd1;
                            2'b01:   high_sum = head[23:12] - 12'd1;
                            default: high_sum = head[23:12];
                        endcase
                    end
                end else begin : split
                    // With one tap a lane the add comes in every cycle, so the high
                    // half follows one cycle behind with the low half's carry and the
                    // product's sign of the cycle before. No carry then runs through
                    // all 24 bits in one cycle, and the drain gives the last one its
                    // cycle.
                    logic [1:0] carry_pending;

                    always_ff @(posedge group_clk) begin
                        if (group_add[group] && !group_shift[group]) begin
                            carry_pending <= {low_sum[12], correlation[11]};
                        end else begin
                            carry_pending <= 2'b00;
                        end
                    end

                    always_comb begin
                        case (carry_pending)
                            2'b10:   high_sum = head[23:12] + 12'd1;
                            2'b01:   high_sum = head[23:12] - 12'd1;
                            default: high_sum = head[23:12];
                        endcase
                    end
                end

                assign gradient_sum = {high_sum, low_sum[11:0]};

                // Tap registers, shifted two taps a word during load and update
                // The load shifts zeros into the gradients, which clears them
                // before the pair's first residual.
                for (genvar index = 0; index < TAPS_PER_LANE; index++) begin : tap
                    localparam int TAP = BASE + index;
                    logic [16:0]               delta_register;
                    logic [GRADIENT_WIDTH-1:0] gradient_register;
                    logic [16:0]               delta_next;
                    logic [GRADIENT_WIDTH-1:0] gradient_next;
                    logic [GRADIENT_WIDTH-1:0] gradient_turn;

                    if (TAP + 2 < TAPS) begin : inner
                        assign delta_next    = tap_delta[TAP + 2];
                        assign gradient_next = tap_gradient[TAP + 2];
                    end else begin : top
                        assign delta_next    = (TAP % 2 == 0) ? load_even : load_odd;
                        assign gradient_next = '0;
                    end

                    if (index == TAPS_PER_LANE - 1) begin : last
                        assign gradient_turn = gradient_sum;
                    end else begin : rest
                        assign gradient_turn = tap_gradient[TAP + 1];
                    end

                    always_ff @(posedge group_clk) begin
                        if (group_load[group]) begin
                            delta_register <= delta_next;
                        end
                    end

                    if (TAPS_PER_LANE > 1) begin : rotating
                        always_ff @(posedge group_clk) begin
                            if (group_shift[group]) begin
                                gradient_register <= gradient_next;
                            end else if (group_add[group]) begin
                                gradient_register <= gradient_turn;
                            end
                        end
                    end else begin : carried
                        always_ff @(posedge group_clk) begin
                            if (group_shift[group]) begin
                                gradient_register <= gradient_next;
                            end else begin
                                if (group_add[group]) begin
                                    gradient_register[11:0] <= gradient_turn[11:0];
                                end
                                gradient_register[23:12] <= gradient_turn[23:12];
                            end
                        end
                    end

                    assign tap_delta[TAP]    = delta_register;
                    assign tap_gradient[TAP] = gradient_register;
                end
            end
        end
    end

    // Adder tree, four inputs a node and a register after every level
    for (genvar stage = 1; stage <= TREE_STAGES; stage++) begin : tree
        localparam int INPUTS = tree_nodes(stage - 1);
        localparam int NODES  = tree_nodes(stage);
        localparam int WIDTH  = PRODUCT_WIDTH + 2 * stage;

        logic [INPUTS-1:0][WIDTH-3:0] operand;
        logic [NODES-1:0][WIDTH-1:0]  total;
        logic [NODES-1:0][WIDTH-1:0]  node;

        if (stage == 1) begin : leaves
            assign operand = lane_product;
        end else begin : inner
            assign operand = tree[stage - 1].node;
        end

        always_comb begin
            for (int index = 0; index < NODES; index++) begin
                total[index] = '0;
                for (int input_index = 0; input_index < 4; input_index++) begin
                    if (4 * index + input_index < INPUTS) begin
                        total[index] = total[index] + WIDTH'($signed(operand[4 * index + input_index]));
                        if (stage == 1) begin
                            total[index] = total[index] + WIDTH'(lane_negative[4 * index + input_index]);
                        end
                    end
                end
            end
        end

        always_ff @(posedge clk) begin
            node <= total;
        end
    end

    // Symbol sum with the rounding offset of round_8 folded in
    logic [TREE_STAGES:0]  sum_first;
    logic [SUM_WIDTH-1:0]  tree_sum;
    logic [SUM_WIDTH-1:0]  symbol_sum;
    logic [SUM_WIDTH-9:0]  rounded_sum;

    assign tree_sum = SUM_WIDTH'($signed(tree[TREE_STAGES].node[0]));

    always_ff @(posedge clk) begin
        sum_first  <= {sum_first[TREE_STAGES-1:0], history_slot == '0};
        symbol_sum <= (sum_first[TREE_STAGES] ? SUM_WIDTH'(128) : symbol_sum) + tree_sum;
    end

    if (PAD == 0) begin : no_pad
        assign rounded_sum = symbol_sum[SUM_WIDTH-1:8];
    end else begin : pad
        logic [SUM_WIDTH-9:0] sum_delay [PAD];

        always_ff @(posedge clk) begin
            sum_delay[0] <= symbol_sum[SUM_WIDTH-1:8];
            for (int index = 1; index < PAD; index++) begin
                sum_delay[index] <= sum_delay[index - 1];
            end
        end

        assign rounded_sum = sum_delay[PAD - 1];
    end

    // Residual, registered once per lane group
    logic signed [17:0] residual_exact;
    logic [9:0]         residual;
    logic               residual_load;

    assign residual_exact = 18'($signed(error_delay[DELAY - 1 - RESIDUAL_STAGES])) - 18'($signed(rounded_sum));
    assign residual_load  = history_valid && history_slot == SLOT_BITS'(TAPS_PER_LANE - 1);

    always_comb begin
        if (residual_exact > 18'sd511) begin
            residual = 10'h1ff;
        end else if (residual_exact < -18'sd512) begin
            residual = 10'h200;
        end else begin
            residual = residual_exact[9:0];
        end
    end

    if (RESIDUAL_STAGES == 0) begin : direct
        always_ff @(posedge clk) begin
            if (residual_load) begin
                for (int group = 0; group < GROUPS; group++) begin
                    group_residual[group] <= residual;
                end
            end
        end
    end else begin : staged
        logic [9:0] residual_held;
        logic       copy_load;

        always_ff @(posedge clk) begin
            copy_load <= residual_load;
            if (residual_load) begin
                residual_held <= residual;
            end
            if (copy_load) begin
                for (int group = 0; group < GROUPS; group++) begin
                    group_residual[group] <= residual_held;
                end
            end
        end
    end

endmodule
