// ============================================================================
//  brecon_spi.sv    SPI slave and register access handshake
// ============================================================================

module brecon_spi (
    input  logic        spi_clk,
    input  logic        rst_spi_n,
    input  logic        cs_n,
    input  logic        mosi,
    output logic        miso,
    input  logic        test_mode,

    // core side
    input  logic        core_clk,
    input  logic        core_rst_n,
    output logic        reg_wr,
    output logic        reg_rd,
    output logic [6:0]  reg_addr,
    output logic [31:0] reg_wdata,
    input  logic [31:0] reg_rdata
);

    localparam logic [5:0] LAST_EDGE = 6'd48;

    logic        frame_rst_n;
    logic        frame_active;
    logic [5:0]  edge_count;
    logic [31:0] shifter;
    logic [7:0]  command;
    logic        reading;

    logic        request;
    logic        request_write;
    logic [6:0]  request_address;
    logic [31:0] request_data;
    logic        rdata_valid_spi;

    logic        request_core;
    logic        request_seen;
    logic        request_rise;
    logic [31:0] rdata_hold;
    logic        rdata_valid;

    // ========================================================================
    //  Frame shift logic, held in reset between frames
    // ========================================================================

    assign frame_active = test_mode || !cs_n;
    assign frame_rst_n  = rst_spi_n && frame_active;
    assign command      = {shifter[6:0], mosi};
    assign miso         = reading && shifter[31];

    // edge_count holds the rising edges seen so far, so the edge being
    // taken is edge_count + 1
    always_ff @(posedge spi_clk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            edge_count <= '0;
            shifter    <= '0;
            reading    <= 1'b0;
        end else if (edge_count != LAST_EDGE) begin
            edge_count <= edge_count + 6'd1;

            if ((edge_count == 6'd15) && !request_write) begin
                shifter <= rdata_valid_spi ? rdata_hold : '0;
                reading <= 1'b1;
            end else begin
                shifter <= {shifter[30:0], mosi};
            end
        end
    end

    // ========================================================================
    //  Level request and holding registers
    // ========================================================================

    always_ff @(posedge spi_clk or negedge rst_spi_n) begin
        if (!rst_spi_n) begin
            request <= 1'b0;
        end else if (frame_active) begin
            if (edge_count == 6'd0) begin
                request <= 1'b0;
            end else if ((edge_count == 6'd7) && !command[7]) begin
                request <= 1'b1;
            end else if ((edge_count == 6'd47) && request_write) begin
                request <= 1'b1;
            end
        end
    end

    // Holding registers keep their value through rst_spi_n, so an access
    // that the core has already seen is never changed underneath it
    always_ff @(posedge spi_clk) begin
        if (frame_active && (edge_count == 6'd7)) begin
            request_write   <= command[7];
            request_address <= command[6:0];
        end

        if (frame_active && (edge_count == 6'd47) && request_write) begin
            request_data <= {shifter[30:0], mosi};
        end
    end

    brecon_sync2 u_valid_sync (
        .clk   (spi_clk),
        .rst_n (rst_spi_n),
        .d     (rdata_valid),
        .q     (rdata_valid_spi)
    );

    // ========================================================================
    //  Core side
    // ========================================================================

    // Reset to 1, so a request already high at the first edge out of reset is ignored
    brecon_sync2 #(.RESET_VALUE(1'b1)) u_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (request),
        .q     (request_core)
    );

    assign request_rise = request_core && !request_seen;
    assign reg_addr     = request_address;
    assign reg_wdata    = request_data;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            request_seen <= 1'b1;
            reg_wr       <= 1'b0;
            reg_rd       <= 1'b0;
            rdata_valid  <= 1'b0;
        end else begin
            request_seen <= request_core;
            reg_wr       <= request_rise && request_write;
            reg_rd       <= request_rise && !request_write;

            if (!request_core) begin
                rdata_valid <= 1'b0;
            end else if (reg_rd) begin
                rdata_valid <= 1'b1;
            end
        end
    end

    // No reset here, because rdata_valid qualifies the read holding register
    always_ff @(posedge core_clk) begin
        if (reg_rd) begin
            rdata_hold <= reg_rdata;
        end
    end

endmodule
