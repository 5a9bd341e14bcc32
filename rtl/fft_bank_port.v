// ============================================================================
// fft_bank_port.v : bank access registers around one memory
// ============================================================================
module fft_bank_port (
    input             clk,
    input             rst_n,

    input             read_valid,
    input      [8:0]  read_word,
    input             read_tag,

    input             write_valid,
    input      [8:0]  write_word,
    input      [31:0] write_data,
    input             write_tag,

    output            memory_enable,
    output            memory_write,
    output     [8:0]  memory_address,
    output     [31:0] memory_write_data,
    input      [31:0] memory_read_data,

    output reg        transport_valid,
    output reg        transport_tag,
    output reg [31:0] transport_data,
    output reg        write_arrival
);

    // ------------------------------------------------------------------------
    // Write crossbar and transport registers
    // ------------------------------------------------------------------------
    reg        crossbar_valid;
    reg        crossbar_tag;
    reg [8:0]  crossbar_word;
    reg [31:0] crossbar_data;
    reg        carry_valid;
    reg        carry_tag;
    reg [8:0]  carry_word;
    reg [31:0] carry_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crossbar_valid <= 1'b0;
            crossbar_tag   <= 1'b0;
            crossbar_word  <= 9'd0;
            crossbar_data  <= 32'd0;
            carry_valid    <= 1'b0;
            carry_tag      <= 1'b0;
            carry_word     <= 9'd0;
            carry_data     <= 32'd0;
        end else begin
            crossbar_valid <= write_valid;
            crossbar_tag   <= write_valid & write_tag;
            if (write_valid) begin
                crossbar_word <= write_word;
                crossbar_data <= write_data;
            end

            carry_valid <= crossbar_valid;
            carry_tag   <= crossbar_tag;
            if (crossbar_valid) begin
                carry_word <= crossbar_word;
                carry_data <= crossbar_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    // Reads enter here one edge after address generation, writes three edges
    // after the lane register. A pass never reads and writes one set, so the
    // two never meet in this register.
    reg        input_enable;
    reg        input_write;
    reg        input_tag;
    reg [8:0]  input_word;
    reg [31:0] input_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_enable <= 1'b0;
            input_write  <= 1'b0;
            input_tag    <= 1'b0;
            input_word   <= 9'd0;
            input_data   <= 32'd0;
        end else if (carry_valid) begin
            input_enable <= 1'b1;
            input_write  <= 1'b1;
            input_tag    <= carry_tag;
            input_word   <= carry_word;
            input_data   <= carry_data;
        end else begin
            input_enable <= read_valid;
            input_write  <= 1'b0;
            input_tag    <= read_valid & read_tag;
            if (read_valid)
                input_word <= read_word;
        end
    end

    assign memory_enable     = input_enable;
    assign memory_write      = input_write;
    assign memory_address    = input_word;
    assign memory_write_data = input_data;

    // ------------------------------------------------------------------------
    // Access stage beside the memory
    // ------------------------------------------------------------------------
    // These flops take the same edge as the memory, so the probe tag passes
    // the stage in which the memory captures the access.
    reg read_access;
    reg read_access_tag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_access     <= 1'b0;
            read_access_tag <= 1'b0;
            write_arrival   <= 1'b0;
        end else begin
            read_access     <= input_enable & ~input_write;
            read_access_tag <= input_enable & ~input_write & input_tag;
            write_arrival   <= input_enable & input_write & input_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Output and read transport registers
    // ------------------------------------------------------------------------
    reg        output_valid;
    reg        output_tag;
    reg [31:0] output_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_valid    <= 1'b0;
            output_tag      <= 1'b0;
            output_data     <= 32'd0;
            transport_valid <= 1'b0;
            transport_tag   <= 1'b0;
            transport_data  <= 32'd0;
        end else begin
            output_valid <= read_access;
            output_tag   <= read_access_tag;
            if (read_access)
                output_data <= memory_read_data;

            transport_valid <= output_valid;
            transport_tag   <= output_tag;
            if (output_valid)
                transport_data <= output_data;
        end
    end

endmodule
