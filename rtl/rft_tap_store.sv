// Tap memory owner for the burst-time taps, the engine and the writeback
//
// Taps arrive one at a time in address order. The even tap is held until its
// odd partner arrives, and the word is then written to the current copy
// (address pair*56 + tap/2) and in the next cycle to the burst-time copy
// (256 higher). The memory port goes to, in fixed priority, these copy writes,
// the engine's port and a writeback read. The burst order keeps the three
// apart, so a lower-priority access is never held off in practice. The engine
// drives its port as the memory's own (one access a cycle, whole words) and
// gets the read word two cycles after a read. The second read port goes to
// the engine alone.

module rft_tap_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,

    input  logic        tapin_valid,
    input  logic [8:0]  tapin_addr,
    input  logic [15:0] tapin_value,
    output logic        taps_complete,
    input  logic        taps_taken,

    input  logic        eng_tap_enable,
    input  logic        eng_tap_write,
    input  logic [8:0]  eng_tap_addr,
    input  logic [31:0] eng_tap_wdata,
    output logic [31:0] eng_tap_rdata,
    input  logic        eng_tap_read,
    input  logic [8:0]  eng_tap_read_addr,
    output logic [31:0] eng_tap_read_data,

    input  logic        rd_req,
    input  logic [8:0]  rd_addr,
    output logic        rd_resp,
    output logic [15:0] rd_value,

    output logic        tap_sram_enable,
    output logic        tap_sram_write,
    output logic [8:0]  tap_sram_addr,
    output logic [31:0] tap_sram_wdata,
    output logic [3:0]  tap_sram_wmask,
    input  logic [31:0] tap_sram_rdata,
    output logic        tap_sram_read,
    output logic [8:0]  tap_sram_read_addr,
    input  logic [31:0] tap_sram_read_data
);

    localparam int TAPS_TOTAL = 448;
    localparam logic [8:0] BURST_COPY = 9'd256;

    function automatic logic [7:0] word_address(input logic [1:0] pair, input logic [5:0] word);
        return 8'(pair) * 8'd56 + 8'(word);
    endfunction

    // Burst-time taps
    logic [15:0] even_value;
    logic [31:0] word_data;
    logic [7:0]  word_addr;
    logic        copy_current;
    logic        copy_burst;
    logic [8:0]  tap_count;
    logic [8:0]  next_count;

    assign next_count = (tapin_addr == 9'd0) ? 9'd1 : tap_count + 9'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_current  <= 1'b0;
            copy_burst    <= 1'b0;
            tap_count     <= 9'd0;
            taps_complete <= 1'b0;
        end else if (clear) begin
            copy_current  <= 1'b0;
            copy_burst    <= 1'b0;
            tap_count     <= 9'd0;
            taps_complete <= 1'b0;
        end else begin
            copy_current <= tapin_valid & tapin_addr[0];
            copy_burst   <= copy_current;
            if (tapin_valid) begin
                tap_count <= next_count;
            end

            // The engine's done ends the burst's use of the taps, so a slow first read
            // of the next burst can't find them complete.
            if ((tapin_valid && tapin_addr == 9'd0) || taps_taken) begin
                taps_complete <= 1'b0;
            end else if (copy_burst && tap_count == 9'(TAPS_TOTAL)) begin
                taps_complete <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (tapin_valid && !tapin_addr[0]) begin
            even_value <= tapin_value;
        end
        if (tapin_valid && tapin_addr[0]) begin
            word_data <= {tapin_value, even_value};
            word_addr <= word_address(tapin_addr[8:7], tapin_addr[6:1]);
        end
    end

    // Writeback reads
    logic       read_pending;
    logic [7:0] read_addr;
    logic       read_half;
    logic       read_granted;
    logic [1:0] read_wait;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_wait    <= 2'b00;
            rd_resp      <= 1'b0;
        end else if (clear) begin
            read_pending <= 1'b0;
            read_wait    <= 2'b00;
            rd_resp      <= 1'b0;
        end else begin
            if (rd_req) begin
                read_pending <= 1'b1;
            end else if (read_granted) begin
                read_pending <= 1'b0;
            end
            read_wait <= {read_wait[0], read_granted};
            rd_resp   <= read_wait[1];
        end
    end

    always_ff @(posedge clk) begin
        if (rd_req) begin
            read_addr <= word_address(rd_addr[8:7], rd_addr[6:1]);
            read_half <= rd_addr[0];
        end
        if (read_wait[1]) begin
            rd_value <= read_half ? tap_sram_rdata[31:16] : tap_sram_rdata[15:0];
        end
    end

    // Memory port
    assign read_granted  = read_pending & ~copy_current & ~copy_burst & ~eng_tap_enable;
    assign eng_tap_rdata = tap_sram_rdata;

    // The second read port is the engine's alone
    assign tap_sram_read      = eng_tap_read;
    assign tap_sram_read_addr = eng_tap_read_addr;
    assign eng_tap_read_data  = tap_sram_read_data;

    always_comb begin
        tap_sram_enable = 1'b0;
        tap_sram_write  = 1'b0;
        tap_sram_addr   = eng_tap_addr;
        tap_sram_wdata  = eng_tap_wdata;
        tap_sram_wmask  = 4'b1111;
        if (copy_current || copy_burst) begin
            tap_sram_enable = 1'b1;
            tap_sram_write  = 1'b1;
            tap_sram_addr   = (copy_burst ? BURST_COPY : 9'd0) + 9'(word_addr);
            tap_sram_wdata  = word_data;
        end else if (eng_tap_enable) begin
            tap_sram_enable = 1'b1;
            tap_sram_write  = eng_tap_write;
        end else if (read_granted) begin
            tap_sram_enable = 1'b1;
            tap_sram_addr   = 9'(read_addr);
        end
    end

endmodule
