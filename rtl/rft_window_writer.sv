// Capture window writer for the six window memories
//
// Every beat is registered and written one cycle later, with the byte mask
// selecting the half word of its two symbols. Address a of an error memory
// holds symbols 4a to 4a+3 of its pair, symbol 4a+i in byte i. Address a of a
// transmit memory holds the same four symbols of its two pairs, two symbols
// of both pairs in each half word: pair 2k+j, symbol 4a+2h+s of tx memory k
// sits in bits 16h+6j+3s+2 to 16h+6j+3s, and bits 15:12 and 31:28 are 0.
// Between writes the engine's read port is passed to all six memories.

module rft_window_writer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         clear,

    input  logic         beat_valid,
    input  logic         beat_first,
    input  logic [87:0]  beat_data,
    output logic         window_complete,
    input  logic         window_release,

    input  logic         eng_read,
    input  logic [8:0]   eng_read_addr,

    output logic [3:0]   err_sram_enable,
    output logic [3:0]   err_sram_write,
    output logic [35:0]  err_sram_addr,
    output logic [127:0] err_sram_wdata,
    output logic [15:0]  err_sram_wmask,

    output logic [1:0]   tx_sram_enable,
    output logic [1:0]   tx_sram_write,
    output logic [17:0]  tx_sram_addr,
    output logic [63:0]  tx_sram_wdata,
    output logic [7:0]   tx_sram_wmask
);

    localparam int BEATS = 1024;

    logic        window_open;
    logic [9:0]  beat_count;
    logic [9:0]  beat_index;
    logic        beat_taken;
    logic        write_pending;
    logic        write_last;
    logic [8:0]  write_addr;
    logic        write_half;
    logic [87:0] write_beat;

    assign beat_taken = beat_valid & (beat_first | window_open);
    assign beat_index = beat_first ? 10'd0 : beat_count;

    // Beat framing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_open     <= 1'b0;
            beat_count      <= 10'd0;
            write_pending   <= 1'b0;
            write_last      <= 1'b0;
            write_addr      <= 9'd0;
            write_half      <= 1'b0;
            window_complete <= 1'b0;
        end else if (clear) begin
            window_open     <= 1'b0;
            beat_count      <= 10'd0;
            write_pending   <= 1'b0;
            write_last      <= 1'b0;
            window_complete <= 1'b0;
        end else begin
            write_pending <= beat_taken;
            if (beat_taken) begin
                write_last  <= beat_index == 10'(BEATS - 1);
                write_addr  <= beat_index[9:1];
                write_half  <= beat_index[0];
                beat_count  <= beat_index + 10'd1;
                window_open <= beat_index != 10'(BEATS - 1);
            end

            if (beat_valid && beat_first) begin
                window_complete <= 1'b0;
            end else if (write_pending && write_last) begin
                window_complete <= 1'b1;
            end else if (window_release) begin
                window_complete <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (beat_taken) begin
            write_beat <= beat_data;
        end
    end

    // Memory ports
    logic [8:0] port_addr;
    logic [3:0] half_mask;

    assign port_addr = write_pending ? write_addr : eng_read_addr;
    assign half_mask = write_half ? 4'b1100 : 4'b0011;

    for (genvar pair = 0; pair < 4; pair++) begin : err_port
        assign err_sram_enable[pair]             = write_pending | eng_read;
        assign err_sram_write[pair]              = write_pending;
        assign err_sram_addr[9*pair +: 9]        = port_addr;
        assign err_sram_wdata[32*pair +: 32]     = {2{write_beat[16*pair +: 16]}};
        assign err_sram_wmask[4*pair +: 4]       = half_mask;
    end

    for (genvar memory = 0; memory < 2; memory++) begin : tx_port
        assign tx_sram_enable[memory]            = write_pending | eng_read;
        assign tx_sram_write[memory]             = write_pending;
        assign tx_sram_addr[9*memory +: 9]       = port_addr;
        assign tx_sram_wdata[32*memory +: 32]    = {2{4'd0, write_beat[64 + 12*memory +: 12]}};
        assign tx_sram_wmask[4*memory +: 4]      = half_mask;
    end

endmodule
