`include "rct_config.vh"

// Configuration registers, event counters, the live-entry count and the tick count.
// Configuration packets arrive from the insert stream one at a time. A write takes effect at the
// edge where it is taken, and a read loads a reply register that the dispatcher sends on as a
// completion. Events from the partitions and the dispatcher are registered before they are counted.
module rct_top_config #(
    parameter SLOTS_PER_BUCKET = `RCT_SLOTS_PER_BUCKET
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         tick,
    input  wire [4:0]   init_done,
    output reg          ready,

    input  wire         config_valid,
    output wire         config_ready,
    input  wire         config_write,
    input  wire [31:0]  config_address,
    input  wire [63:0]  config_data,
    input  wire         config_after_take,
    input  wire         bad_opcode,

    output reg  [63:0]  seed_a,
    output reg  [63:0]  seed_b,
    output reg  [103:0] class_timeouts,
    output reg  [13:0]  tick_count,
    output wire [13:0]  tick_count_next,
    output reg  [63:0]  ecc_flip_mask,
    output reg          inject_pending,
    input  wire         inject_taken,
    input  wire         inject_dropped,
    input  wire         inject_sent,
    input  wire         inject_left,
    input  wire [3:0]   tile_update_taken,
    input  wire [3:0]   tile_update_inject,
    input  wire [3:0]   tile_reply,

    input  wire         insert_accepted,
    input  wire         lookup_accepted,
    input  wire         insert_sent,
    input  wire         completion_matched,
    input  wire         completion_unmatched,
    input  wire         completion_timed_out,
    input  wire         event_duplicate,
    input  wire         event_move,
    input  wire [1:0]   retired,
    input  wire [23:0]  event_removed,
    input  wire [23:0]  event_corrected,
    input  wire [23:0]  event_uncorrectable,

    output reg          config_reply_valid,
    input  wire         config_reply_ready,
    output wire [127:0] config_reply_data
);

    // Register map
    localparam [31:0] ADDRESS_ID            = 32'h00;
    localparam [31:0] ADDRESS_SEED_A        = 32'h01;
    localparam [31:0] ADDRESS_SEED_B        = 32'h02;
    localparam [31:0] ADDRESS_STATUS        = 32'h03;
    localparam [31:0] ADDRESS_CLASS_0       = 32'h08;
    localparam [31:0] ADDRESS_CLASS_1       = 32'h09;
    localparam [31:0] ADDRESS_CLASS_2       = 32'h0a;
    localparam [31:0] ADDRESS_CLASS_3       = 32'h0b;
    localparam [31:0] ADDRESS_CLASS_4       = 32'h0c;
    localparam [31:0] ADDRESS_CLASS_5       = 32'h0d;
    localparam [31:0] ADDRESS_CLASS_6       = 32'h0e;
    localparam [31:0] ADDRESS_CLASS_7       = 32'h0f;
    localparam [31:0] ADDRESS_TICK          = 32'h10;
    localparam [31:0] ADDRESS_ECC_INJECT    = 32'h11;
    localparam [31:0] ADDRESS_INSERTS       = 32'h20;
    localparam [31:0] ADDRESS_LOOKUPS       = 32'h21;
    localparam [31:0] ADDRESS_MATCHED       = 32'h22;
    localparam [31:0] ADDRESS_UNMATCHED     = 32'h23;
    localparam [31:0] ADDRESS_TIMED_OUT     = 32'h24;
    localparam [31:0] ADDRESS_DUPLICATE     = 32'h25;
    localparam [31:0] ADDRESS_ECC_CORRECTED = 32'h26;
    localparam [31:0] ADDRESS_ECC_FATAL     = 32'h27;
    localparam [31:0] ADDRESS_SEED_REFUSED  = 32'h28;
    localparam [31:0] ADDRESS_MOVES         = 32'h29;
    localparam [31:0] ADDRESS_BAD_OPCODE    = 32'h2a;

    localparam [7:0]   SLOTS_FIELD  = (SLOTS_PER_BUCKET == 2) ? 8'd2 : 8'd4;
    localparam [63:0]  ID_VALUE     = {32'h5243_5431, 16'h0000, SLOTS_FIELD, 8'h01};
    localparam [63:0]  SEED_A_RESET = 64'h6a09_e667_f3bc_c908;
    localparam [63:0]  SEED_B_RESET = 64'hbb67_ae85_84ca_a73b;
    localparam [103:0] CLASS_RESET  = {13'd8191, 13'd6144, 13'd4096, 13'd2048,
                                       13'd1024, 13'd256, 13'd64, 13'd16};

    function [5:0] add_counts;
        input [23:0] counts;
        integer index;
        begin
            add_counts = 6'd0;
            for (index = 0; index < 8; index = index + 1) begin
                add_counts = add_counts + {3'd0, counts[3*index +: 3]};
            end
        end
    endfunction

    // Tick and initialization. An insert accepted at an edge takes tick_count_next, which already
    // counts a tick sampled at the edge before.
    reg       tick_sample;
    reg [4:0] init_sample;

    assign tick_count_next = tick_count + {13'd0, tick_sample};

    always @(posedge clk) begin
        if (reset) begin
            tick_sample <= 1'b0;
            tick_count  <= 14'd0;
            init_sample <= 5'd0;
            ready       <= 1'b0;
        end else begin
            tick_sample <= tick;
            tick_count  <= tick_count_next;
            init_sample <= init_done;
            ready       <= &init_sample;
        end
    end

    // Event inputs, then their counts a cycle later
    reg       duplicate_sample;
    reg       move_sample;
    reg [1:0] retired_sample;
    reg [23:0] removed_sample;
    reg [23:0] corrected_sample;
    reg [23:0] uncorrectable_sample;
    reg [6:0]  leaving;
    reg [5:0]  corrected_count;
    reg [5:0]  uncorrectable_count;

    always @(posedge clk) begin
        if (reset) begin
            duplicate_sample     <= 1'b0;
            move_sample          <= 1'b0;
            retired_sample       <= 2'd0;
            removed_sample       <= 24'd0;
            corrected_sample     <= 24'd0;
            uncorrectable_sample <= 24'd0;
            leaving              <= 7'd0;
            corrected_count      <= 6'd0;
            uncorrectable_count  <= 6'd0;
        end else begin
            duplicate_sample     <= event_duplicate;
            move_sample          <= event_move;
            retired_sample       <= retired;
            removed_sample       <= event_removed;
            corrected_sample     <= event_corrected;
            uncorrectable_sample <= event_uncorrectable;
            leaving              <= {1'b0, add_counts(removed_sample)} + {5'd0, retired_sample};
            corrected_count      <= add_counts(corrected_sample);
            uncorrectable_count  <= add_counts(uncorrectable_sample);
        end
    end

    // Live entries, held at zero if the removals ever outrun the inserts
    reg [13:0] live_count;

    wire [7:0]  live_change = {7'd0, insert_sent} - {1'b0, leaving};
    wire [14:0] live_sum    = {1'b0, live_count} + {{7{live_change[7]}}, live_change};
    wire        live_zero   = live_count == 14'd0;

    always @(posedge clk) begin
        if (reset) begin
            live_count <= 14'd0;
        end else if (live_sum[14]) begin
            live_count <= 14'd0;
        end else begin
            live_count <= live_sum[13:0];
        end
    end

    // Packet decode
    wire config_take = config_valid & config_ready;
    wire write_take  = config_take & config_write;
    wire read_take   = config_take & ~config_write;

    wire seed_a_write = write_take & (config_address == ADDRESS_SEED_A);
    wire seed_b_write = write_take & (config_address == ADDRESS_SEED_B);
    wire seed_write   = seed_a_write | seed_b_write;
    wire seed_free    = live_zero & ~config_after_take;
    wire seed_refuse  = seed_write & ~seed_free;
    wire class_write  = write_take & (config_address[31:3] == ADDRESS_CLASS_0[31:3]);
    wire inject_address = config_address == ADDRESS_ECC_INJECT;
    wire inject_write = write_take & inject_address;

    // The tiles read one mask when they write an entry, so a write to ECC_INJECT waits while the
    // insert that carries the previous mask has neither been written nor ended.
    reg  inject_owed;

    assign config_ready = config_write ? ~(inject_address & inject_owed) : ~config_reply_valid;

    // Writable registers
    reg seed_refused;

    always @(posedge clk) begin
        if (reset) begin
            seed_a         <= SEED_A_RESET;
            seed_b         <= SEED_B_RESET;
            seed_refused   <= 1'b0;
            class_timeouts <= CLASS_RESET;
            ecc_flip_mask  <= 64'd0;
            inject_pending <= 1'b0;
        end else begin
            if (seed_a_write & seed_free) begin
                seed_a <= config_data;
            end
            if (seed_b_write & seed_free) begin
                seed_b <= config_data;
            end
            if (seed_write) begin
                seed_refused <= ~seed_free;
            end
            if (class_write) begin
                case (config_address[2:0])
                    3'd0: class_timeouts[12:0] <= config_data[12:0];
                    3'd1: class_timeouts[25:13] <= config_data[12:0];
                    3'd2: class_timeouts[38:26] <= config_data[12:0];
                    3'd3: class_timeouts[51:39] <= config_data[12:0];
                    3'd4: class_timeouts[64:52] <= config_data[12:0];
                    3'd5: class_timeouts[77:65] <= config_data[12:0];
                    3'd6: class_timeouts[90:78] <= config_data[12:0];
                    default: class_timeouts[103:91] <= config_data[12:0];
                endcase
            end

            // The tiles keep the last nonzero mask because the insert that carries it is written later.
            if (inject_write & (config_data != 64'd0)) begin
                ecc_flip_mask <= config_data;
            end
            if (inject_write) begin
                inject_pending <= config_data != 64'd0;
            end else if (inject_taken) begin
                inject_pending <= 1'b0;
            end
        end
    end

    // Masked insert on its way. It is written once its put has been taken by a tile and that tile
    // has answered every update it took, and it ends unwritten when it leaves the shell taken or
    // timed out, or leaves its in-flight list entry without a put.
    reg        inject_listed;
    reg        inject_put;
    reg [1:0]  inject_tile;
    reg [4:0]  tile_updates [0:3];

    integer tile;

    always @(posedge clk) begin
        for (tile = 0; tile < 4; tile = tile + 1) begin
            if (reset) begin
                tile_updates[tile] <= 5'd0;
            end else begin
                tile_updates[tile] <= tile_updates[tile] + {4'd0, tile_update_taken[tile]} - {4'd0, tile_reply[tile]};
            end
        end
    end

    wire [3:0] put_taken      = tile_update_taken & tile_update_inject;
    wire       inject_written = inject_put & (tile_updates[inject_tile] == 5'd0);
    wire       inject_ended   = inject_dropped | (inject_listed & ~inject_put & inject_left) | inject_written;

    always @(posedge clk) begin
        if (reset) begin
            inject_owed   <= 1'b0;
            inject_listed <= 1'b0;
            inject_put    <= 1'b0;
        end else if (inject_taken) begin
            inject_owed   <= 1'b1;
            inject_listed <= 1'b0;
            inject_put    <= 1'b0;
        end else if (inject_ended) begin
            inject_owed   <= 1'b0;
            inject_listed <= 1'b0;
            inject_put    <= 1'b0;
        end else begin
            if (inject_sent) begin
                inject_listed <= 1'b1;
            end
            if (inject_listed & (put_taken != 4'd0)) begin
                inject_put <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (put_taken != 4'd0) begin
            inject_tile <= {put_taken[3] | put_taken[2], put_taken[3] | put_taken[1]};
        end
    end

    // Event counters
    reg [31:0] inserts;
    reg [31:0] lookups;
    reg [31:0] matched;
    reg [31:0] unmatched;
    reg [31:0] timed_out;
    reg [31:0] duplicates;
    reg [31:0] ecc_corrected;
    reg [31:0] ecc_fatal;
    reg [31:0] seeds_refused;
    reg [31:0] moves;
    reg [31:0] bad_opcodes;

    always @(posedge clk) begin
        if (reset) begin
            inserts       <= 32'd0;
            lookups       <= 32'd0;
            matched       <= 32'd0;
            unmatched     <= 32'd0;
            timed_out     <= 32'd0;
            duplicates    <= 32'd0;
            ecc_corrected <= 32'd0;
            ecc_fatal     <= 32'd0;
            seeds_refused <= 32'd0;
            moves         <= 32'd0;
            bad_opcodes   <= 32'd0;
        end else begin
            inserts       <= inserts + {31'd0, insert_accepted};
            lookups       <= lookups + {31'd0, lookup_accepted};
            matched       <= matched + {31'd0, completion_matched};
            unmatched     <= unmatched + {31'd0, completion_unmatched};
            timed_out     <= timed_out + {31'd0, completion_timed_out};
            duplicates    <= duplicates + {31'd0, duplicate_sample};
            ecc_corrected <= ecc_corrected + {26'd0, corrected_count};
            ecc_fatal     <= ecc_fatal + {26'd0, uncorrectable_count};
            seeds_refused <= seeds_refused + {31'd0, seed_refuse};
            moves         <= moves + {31'd0, move_sample};
            bad_opcodes   <= bad_opcodes + {31'd0, bad_opcode};
        end
    end

    // Read data
    reg [63:0] read_value;

    always @* begin
        case (config_address)
            ADDRESS_ID:            read_value = ID_VALUE;
            ADDRESS_SEED_A:        read_value = seed_a;
            ADDRESS_SEED_B:        read_value = seed_b;
            ADDRESS_STATUS:        read_value = {34'd0, live_count, 14'd0, ready, seed_refused};
            ADDRESS_CLASS_0:       read_value = {51'd0, class_timeouts[12:0]};
            ADDRESS_CLASS_1:       read_value = {51'd0, class_timeouts[25:13]};
            ADDRESS_CLASS_2:       read_value = {51'd0, class_timeouts[38:26]};
            ADDRESS_CLASS_3:       read_value = {51'd0, class_timeouts[51:39]};
            ADDRESS_CLASS_4:       read_value = {51'd0, class_timeouts[64:52]};
            ADDRESS_CLASS_5:       read_value = {51'd0, class_timeouts[77:65]};
            ADDRESS_CLASS_6:       read_value = {51'd0, class_timeouts[90:78]};
            ADDRESS_CLASS_7:       read_value = {51'd0, class_timeouts[103:91]};
            ADDRESS_TICK:          read_value = {50'd0, tick_count};
            ADDRESS_ECC_INJECT:    read_value = inject_pending ? ecc_flip_mask : 64'd0;
            ADDRESS_INSERTS:       read_value = {32'd0, inserts};
            ADDRESS_LOOKUPS:       read_value = {32'd0, lookups};
            ADDRESS_MATCHED:       read_value = {32'd0, matched};
            ADDRESS_UNMATCHED:     read_value = {32'd0, unmatched};
            ADDRESS_TIMED_OUT:     read_value = {32'd0, timed_out};
            ADDRESS_DUPLICATE:     read_value = {32'd0, duplicates};
            ADDRESS_ECC_CORRECTED: read_value = {32'd0, ecc_corrected};
            ADDRESS_ECC_FATAL:     read_value = {32'd0, ecc_fatal};
            ADDRESS_SEED_REFUSED:  read_value = {32'd0, seeds_refused};
            ADDRESS_MOVES:         read_value = {32'd0, moves};
            ADDRESS_BAD_OPCODE:    read_value = {32'd0, bad_opcodes};
            default:               read_value = 64'd0;
        endcase
    end

    // Read reply, sent as a completion with status 3
    reg [31:0] reply_address;
    reg [63:0] reply_value;

    always @(posedge clk) begin
        if (reset) begin
            config_reply_valid <= 1'b0;
        end else if (read_take) begin
            config_reply_valid <= 1'b1;
        end else if (config_reply_ready) begin
            config_reply_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (read_take) begin
            reply_address <= config_address;
            reply_value   <= read_value;
        end
    end

    assign config_reply_data = {30'd0, 2'd3, reply_address, reply_value};

endmodule
