// ============================================================================
// fft_engine.v : transform engine with bank sets and crossbars
// ============================================================================
module fft_engine #(
    parameter CLIP_LANES       = 2,
    parameter CLIP_LATENCY     = 6,
    parameter FRM_LOAD_LATENCY = 4
) (
    input                       clk,
    input                       rst_n,
    input                       scan_en,

    input                       pass_start,
    input  [1:0]                pass_kind,
    input  [2:0]                pass_stage,
    input                       pass_first,
    // Only the framer acts on load_prev_valid; the load pass is the same either way
    input                       load_prev_valid,
    input                       load_unload_valid,
    output reg                  pass_done,
    input  [11:0]               mask_low,
    input  [11:0]               mask_high,

    output reg [3:0]            rd_valid,
    output [43:0]               rd_point,
    output [127:0]              rd_data,
    output reg                  rd_pass_first,

    input  [CLIP_LANES-1:0]     clip_wr_valid,
    input  [11*CLIP_LANES-1:0]  clip_wr_point,
    input  [32*CLIP_LANES-1:0]  clip_wr_data,

    output                      load_issue,
    output [8:0]                load_group,
    input                       load_hold,
    input  [3:0]                frm_wr_valid,
    input  [43:0]               frm_wr_point,
    input  [127:0]              frm_wr_data,

    output [3:0]                read_cycles,
    output [3:0]                read_spread,
    output [3:0]                write_cycles,
    output [3:0]                write_spread,
    output [15:0]               conflicts
);

    localparam [1:0] KIND_LOAD = 2'd0;
    localparam [1:0] KIND_CLIP = 2'd1;
    localparam [1:0] KIND_FFT  = 2'd2;
    localparam [1:0] KIND_IFFT = 2'd3;

    // ------------------------------------------------------------------------
    // Latencies
    // ------------------------------------------------------------------------
    localparam READ_LATENCY      = 5;
    localparam WRITE_LATENCY     = 4;
    localparam BUTTERFLY_LATENCY = 6;
    localparam LANE_LATENCY      = 1;
    localparam TRANSFORM_DRAIN   = READ_LATENCY + BUTTERFLY_LATENCY + LANE_LATENCY + WRITE_LATENCY;
    localparam CLIP_DRAIN        = READ_LATENCY + CLIP_LATENCY + LANE_LATENCY + WRITE_LATENCY;
    localparam LOAD_WRITE_DRAIN  = FRM_LOAD_LATENCY + LANE_LATENCY + WRITE_LATENCY;
    localparam LOAD_DRAIN        = (LOAD_WRITE_DRAIN > READ_LATENCY) ? LOAD_WRITE_DRAIN : READ_LATENCY + 1;

    function automatic [1:0] bank_of;
        input [10:0] point;
        begin
            bank_of = point[0] + point[2:1] + point[4:3] + point[6:5] + point[8:7] + point[10:9];
        end
    endfunction

    function automatic [14:0] unsigned_part;
        input [15:0] value;
        begin
            unsigned_part = value[14:0] ^ {15{value[15]}};
        end
    endfunction

    integer lane;
    integer bank;
    integer position;

    // ------------------------------------------------------------------------
    // Pass registers
    // ------------------------------------------------------------------------
    reg        pass_active;
    reg        transform_active;
    reg [1:0]  kind;
    reg [2:0]  stage;
    reg        unload_valid;
    reg        current_set;
    reg        inverse;
    reg        radix2;
    reg [2:0]  forward_stage;
    reg [1:0]  input_shift;
    reg [4:0]  scale_left;
    reg [3:0]  scale_right;
    reg        mask_enable;
    reg [11:0] mask_low_held;
    reg [11:0] mask_high_held;
    reg [5:0]  exponent_sum;
    reg [14:0] headroom_union;
    reg [5:0]  drain_count;

    wire last_issue;

    // Shift of the starting pass from the headroom of the pass before
    wire       next_radix2 = (pass_kind == KIND_FFT  && pass_stage == 3'd5) ||
                             (pass_kind == KIND_IFFT && pass_stage == 3'd0);
    wire       next_transform = pass_kind[1];
    wire       next_final  = pass_kind == KIND_IFFT && pass_stage == 3'd5;

    reg [3:0] headroom;

    always @(*) begin
        headroom = 4'd15;
        for (position = 0; position < 15; position = position + 1)
            if (headroom_union[position])
                headroom = 14 - position;
    end

    wire [1:0] guard       = next_radix2 ? 2'd1 : 2'd3;
    wire [1:0] next_shift  = (headroom >= {2'd0, guard}) ? 2'd0 : guard - headroom[1:0];
    wire [5:0] next_sum    = (pass_kind == KIND_CLIP) ? 6'd0 :
                             next_transform ? exponent_sum + {4'd0, next_shift} : exponent_sum;
    wire signed [6:0] next_scale = $signed({1'b0, next_sum}) - 7'sd11;

    // Write lanes feed the headroom union
    reg [3:0]   write_lane_valid;
    reg [43:0]  write_lane_point;
    reg [127:0] write_lane_data;
    reg [14:0]  lane_union;

    always @(*) begin
        lane_union = 15'd0;
        for (lane = 0; lane < 4; lane = lane + 1)
            if (write_lane_valid[lane])
                lane_union = lane_union | unsigned_part(write_lane_data[32*lane+16 +: 16])
                                        | unsigned_part(write_lane_data[32*lane +: 16]);
    end

    wire drain_end = drain_count == 6'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_active      <= 1'b0;
            transform_active <= 1'b0;
            pass_done        <= 1'b0;
            kind             <= KIND_LOAD;
            stage            <= 3'd0;
            unload_valid     <= 1'b0;
            rd_pass_first    <= 1'b0;
            current_set      <= 1'b0;
            inverse          <= 1'b0;
            radix2           <= 1'b0;
            forward_stage    <= 3'd0;
            input_shift      <= 2'd0;
            scale_left       <= 5'd0;
            scale_right      <= 4'd0;
            mask_enable      <= 1'b0;
            mask_low_held    <= 12'd0;
            mask_high_held   <= 12'd0;
            exponent_sum     <= 6'd0;
            headroom_union   <= 15'd0;
            drain_count      <= 6'd0;
        end else begin
            pass_done <= drain_end;

            if (pass_start) begin
                pass_active      <= 1'b1;
                transform_active <= next_transform;
                kind             <= pass_kind;
                stage            <= pass_stage;
                unload_valid     <= load_unload_valid;
                rd_pass_first    <= pass_first;
                inverse          <= pass_kind == KIND_IFFT;
                radix2           <= next_radix2;
                forward_stage    <= (pass_kind == KIND_IFFT) ? 3'd5 - pass_stage : pass_stage;
                input_shift      <= next_shift;
                exponent_sum     <= next_sum;
                mask_enable      <= pass_kind == KIND_FFT && pass_stage == 3'd5;
                mask_low_held    <= mask_low;
                mask_high_held   <= mask_high;
                scale_left       <= 5'd0;
                scale_right      <= 4'd0;
                if (next_final) begin
                    if (next_scale < 0)
                        scale_right <= -next_scale[3:0];
                    else if (next_scale > 7'sd16)
                        scale_left <= 5'd16;
                    else
                        scale_left <= next_scale[4:0];
                end
            end else if (drain_end) begin
                pass_active      <= 1'b0;
                transform_active <= 1'b0;
                current_set      <= ~current_set;
            end

            if (pass_start)
                headroom_union <= 15'd0;
            else
                headroom_union <= headroom_union | lane_union;

            if (last_issue) begin
                case (kind)
                    KIND_LOAD: drain_count <= LOAD_DRAIN - 1;
                    KIND_CLIP: drain_count <= CLIP_DRAIN - 1;
                    default:   drain_count <= TRANSFORM_DRAIN - 1;
                endcase
            end else if (drain_count != 6'd0) begin
                drain_count <= drain_count - 6'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Address generation
    // ------------------------------------------------------------------------
    wire [3:0]  address_valid;
    wire [43:0] address_point;

    fft_address_generator #(
        .CLIP_LANES (CLIP_LANES)
    ) u_address_generator (
        .clk          (clk),
        .rst_n        (rst_n),
        .pass_start   (pass_start),
        .kind         (kind),
        .stage        (stage),
        .unload_valid (unload_valid),
        .load_hold    (load_hold),
        .lane_valid   (address_valid),
        .lane_point   (address_point),
        .load_issue   (load_issue),
        .load_group   (load_group),
        .last_issue   (last_issue)
    );

    // ------------------------------------------------------------------------
    // Read address routing, lane to bank
    // ------------------------------------------------------------------------
    reg [7:0]  address_bank;
    reg [3:0]  read_valid_bank;
    reg [35:0] read_word_bank;
    reg        read_conflict;

    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1)
            address_bank[2*lane +: 2] = bank_of(address_point[11*lane +: 11]);

        read_valid_bank = 4'd0;
        read_word_bank  = 36'd0;
        for (bank = 0; bank < 4; bank = bank + 1)
            for (lane = 0; lane < 4; lane = lane + 1)
                if (address_valid[lane] && address_bank[2*lane +: 2] == bank) begin
                    read_valid_bank[bank]       = 1'b1;
                    read_word_bank[9*bank +: 9] = read_word_bank[9*bank +: 9] | address_point[11*lane +: 9];
                end

        read_conflict = 1'b0;
        for (lane = 1; lane < 4; lane = lane + 1)
            for (bank = 0; bank < lane; bank = bank + 1)
                if (address_valid[lane] && address_valid[bank] &&
                    address_bank[2*lane +: 2] == address_bank[2*bank +: 2])
                    read_conflict = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Write lane register and write crossbar, lane to bank
    // ------------------------------------------------------------------------
    wire [3:0]   butterfly_valid;
    wire [43:0]  butterfly_point;
    wire [127:0] butterfly_data;

    reg [3:0]   source_valid;
    reg [43:0]  source_point;
    reg [127:0] source_data;

    always @(*) begin
        case (kind)
            KIND_LOAD: begin
                source_valid = frm_wr_valid;
                source_point = frm_wr_point;
                source_data  = frm_wr_data;
            end
            KIND_CLIP: begin
                source_valid = 4'd0;
                source_point = 44'd0;
                source_data  = 128'd0;
                source_valid[CLIP_LANES-1:0]      = clip_wr_valid;
                source_point[11*CLIP_LANES-1:0]   = clip_wr_point;
                source_data[32*CLIP_LANES-1:0]    = clip_wr_data;
            end
            default: begin
                source_valid = butterfly_valid;
                source_point = butterfly_point;
                source_data  = butterfly_data;
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_lane_valid <= 4'd0;
            write_lane_point <= 44'd0;
            write_lane_data  <= 128'd0;
        end else begin
            write_lane_valid <= pass_active ? source_valid : 4'd0;
            if (pass_active) begin
                write_lane_point <= source_point;
                write_lane_data  <= source_data;
            end
        end
    end

    reg [7:0]   lane_bank;
    reg [3:0]   write_valid_bank;
    reg [35:0]  write_word_bank;
    reg [127:0] write_data_bank;
    reg         write_conflict;

    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1)
            lane_bank[2*lane +: 2] = bank_of(write_lane_point[11*lane +: 11]);

        write_valid_bank = 4'd0;
        write_word_bank  = 36'd0;
        write_data_bank  = 128'd0;
        for (bank = 0; bank < 4; bank = bank + 1)
            for (lane = 0; lane < 4; lane = lane + 1)
                if (write_lane_valid[lane] && lane_bank[2*lane +: 2] == bank) begin
                    write_valid_bank[bank]         = 1'b1;
                    write_word_bank[9*bank +: 9]   = write_word_bank[9*bank +: 9] | write_lane_point[11*lane +: 9];
                    write_data_bank[32*bank +: 32] = write_data_bank[32*bank +: 32] | write_lane_data[32*lane +: 32];
                end

        write_conflict = 1'b0;
        for (lane = 1; lane < 4; lane = lane + 1)
            for (bank = 0; bank < lane; bank = bank + 1)
                if (write_lane_valid[lane] && write_lane_valid[bank] &&
                    lane_bank[2*lane +: 2] == lane_bank[2*bank +: 2])
                    write_conflict = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Probe
    // ------------------------------------------------------------------------
    // Requests and tags are indexed by set * 4 + bank
    wire [7:0] read_request  = current_set ? {read_valid_bank, 4'd0}  : {4'd0, read_valid_bank};
    wire [7:0] write_request = current_set ? {4'd0, write_valid_bank} : {write_valid_bank, 4'd0};
    wire [7:0] read_tag;
    wire [7:0] write_tag;
    wire [7:0] write_arrival;
    reg  [3:0] input_tag;

    fft_probe u_probe (
        .clk            (clk),
        .rst_n          (rst_n),
        .read_request   (read_request),
        .write_request  (write_request),
        .read_tag       (read_tag),
        .write_tag      (write_tag),
        .read_arrival   (|input_tag),
        .write_arrival  (|write_arrival),
        .read_conflict  (read_conflict),
        .write_conflict (write_conflict),
        .read_cycles    (read_cycles),
        .read_spread    (read_spread),
        .write_cycles   (write_cycles),
        .write_spread   (write_spread),
        .conflicts      (conflicts)
    );

    // ------------------------------------------------------------------------
    // Bank ports and memories
    // ------------------------------------------------------------------------
    wire [7:0]  memory_enable;
    wire [7:0]  memory_write;
    wire [71:0] memory_address;
    wire [255:0] memory_write_data;
    wire [255:0] memory_read_data;
    wire [7:0]  transport_valid;
    wire [7:0]  transport_tag;
    wire [255:0] transport_data;

    genvar port;

    generate
        for (port = 0; port < 8; port = port + 1) begin : g_port
            fft_bank_port u_port (
                .clk               (clk),
                .rst_n             (rst_n),
                .read_valid        (read_request[port]),
                .read_word         (read_word_bank[9*(port%4) +: 9]),
                .read_tag          (read_tag[port]),
                .write_valid       (write_request[port]),
                .write_word        (write_word_bank[9*(port%4) +: 9]),
                .write_data        (write_data_bank[32*(port%4) +: 32]),
                .write_tag         (write_tag[port]),
                .memory_enable     (memory_enable[port]),
                .memory_write      (memory_write[port]),
                .memory_address    (memory_address[9*port +: 9]),
                .memory_write_data (memory_write_data[32*port +: 32]),
                .memory_read_data  (memory_read_data[32*port +: 32]),
                .transport_valid   (transport_valid[port]),
                .transport_tag     (transport_tag[port]),
                .transport_data    (transport_data[32*port +: 32]),
                .write_arrival     (write_arrival[port])
            );
        end
    endgenerate

    lib_sram_sp bank_a0 (
        .clk        (clk),
        .enable     (memory_enable[0]),
        .write      (memory_write[0]),
        .address    (memory_address[8:0]),
        .write_data (memory_write_data[31:0]),
        .read_data  (memory_read_data[31:0])
    );

    lib_sram_sp bank_a1 (
        .clk        (clk),
        .enable     (memory_enable[1]),
        .write      (memory_write[1]),
        .address    (memory_address[17:9]),
        .write_data (memory_write_data[63:32]),
        .read_data  (memory_read_data[63:32])
    );

    lib_sram_sp bank_a2 (
        .clk        (clk),
        .enable     (memory_enable[2]),
        .write      (memory_write[2]),
        .address    (memory_address[26:18]),
        .write_data (memory_write_data[95:64]),
        .read_data  (memory_read_data[95:64])
    );

    lib_sram_sp bank_a3 (
        .clk        (clk),
        .enable     (memory_enable[3]),
        .write      (memory_write[3]),
        .address    (memory_address[35:27]),
        .write_data (memory_write_data[127:96]),
        .read_data  (memory_read_data[127:96])
    );

    lib_sram_sp bank_b0 (
        .clk        (clk),
        .enable     (memory_enable[4]),
        .write      (memory_write[4]),
        .address    (memory_address[44:36]),
        .write_data (memory_write_data[159:128]),
        .read_data  (memory_read_data[159:128])
    );

    lib_sram_sp bank_b1 (
        .clk        (clk),
        .enable     (memory_enable[5]),
        .write      (memory_write[5]),
        .address    (memory_address[53:45]),
        .write_data (memory_write_data[191:160]),
        .read_data  (memory_read_data[191:160])
    );

    lib_sram_sp bank_b2 (
        .clk        (clk),
        .enable     (memory_enable[6]),
        .write      (memory_write[6]),
        .address    (memory_address[62:54]),
        .write_data (memory_write_data[223:192]),
        .read_data  (memory_read_data[223:192])
    );

    lib_sram_sp bank_b3 (
        .clk        (clk),
        .enable     (memory_enable[7]),
        .write      (memory_write[7]),
        .address    (memory_address[71:63]),
        .write_data (memory_write_data[255:224]),
        .read_data  (memory_read_data[255:224])
    );

    // ------------------------------------------------------------------------
    // Lane context beside the bank pipeline
    // ------------------------------------------------------------------------
    // Four stages, newest in the low bits
    reg [15:0]  context_valid;
    reg [175:0] context_point;
    reg [31:0]  context_bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            context_valid <= 16'd0;
            context_point <= 176'd0;
            context_bank  <= 32'd0;
        end else begin
            context_valid <= {context_valid[11:0], address_valid};
            context_point <= {context_point[131:0], address_point};
            context_bank  <= {context_bank[23:0], address_bank};
        end
    end

    wire [3:0]  arriving_valid = context_valid[15:12];
    wire [43:0] arriving_point = context_point[175:132];
    wire [7:0]  arriving_bank  = context_bank[31:24];

    // ------------------------------------------------------------------------
    // Read crossbar, bank to lane, and butterfly input register
    // ------------------------------------------------------------------------
    wire [127:0] set_data = current_set ? transport_data[255:128] : transport_data[127:0];
    wire [3:0]   set_tag   = current_set ? transport_tag[7:4] : transport_tag[3:0];
    wire [3:0]   set_valid = current_set ? transport_valid[7:4] : transport_valid[3:0];

    reg [3:0]   input_valid;
    reg [43:0]  input_point;
    reg [127:0] input_data;
    reg [127:0] crossbar_data;
    reg [3:0]   crossbar_valid;
    reg [3:0]   crossbar_tag;

    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            crossbar_data[32*lane +: 32] = set_data[32*arriving_bank[2*lane +: 2] +: 32];
            crossbar_valid[lane]         = set_valid[arriving_bank[2*lane +: 2]] & arriving_valid[lane];
            crossbar_tag[lane]           = set_tag[arriving_bank[2*lane +: 2]] & arriving_valid[lane];
        end
    end

    wire rd_enable = kind == KIND_CLIP || kind == KIND_LOAD;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 4'd0;
            input_point <= 44'd0;
            input_data  <= 128'd0;
            input_tag   <= 4'd0;
            rd_valid    <= 4'd0;
        end else begin
            input_valid <= crossbar_valid;
            input_tag   <= crossbar_tag;
            rd_valid    <= rd_enable ? crossbar_valid : 4'd0;
            if (|arriving_valid) begin
                input_point <= arriving_point;
                input_data  <= crossbar_data;
            end
        end
    end

    assign rd_point = input_point;
    assign rd_data  = input_data;

    // ------------------------------------------------------------------------
    // Butterfly
    // ------------------------------------------------------------------------
    fft_butterfly u_butterfly (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .active          (transform_active),
        .inverse         (inverse),
        .radix2          (radix2),
        .forward_stage   (forward_stage),
        .input_shift     (input_shift),
        .scale_left      (scale_left),
        .scale_right     (scale_right),
        .mask_enable     (mask_enable),
        .mask_low        (mask_low_held),
        .mask_high       (mask_high_held),
        .lookahead_point (arriving_point[8:0]),
        .in_valid        (input_valid),
        .in_point        (input_point),
        .in_data         (input_data),
        .out_valid       (butterfly_valid),
        .out_point       (butterfly_point),
        .out_data        (butterfly_data)
    );

endmodule
