// ============================================================================
//  clock_gates_open.sv    Every clock gate passes its clock in shift
// ============================================================================

module clock_gates_open (
    input  logic        clk_core,
    input  logic        clk_bx,
    input  logic        scan_clk,
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    input  logic        rst_core_n,
    input  logic        rst_bx_n,
    input  logic        rst_spi_n,
    input  logic [31:0] link_d
);

    logic [15:0] out_d;
    logic        out_frame;
    logic        out_clk;
    logic        spi_miso;

    brecon_chip dut (
        .clk_core   (clk_core),
        .clk_bx     (clk_bx),
        .scan_clk   (scan_clk),
        .spi_sclk   (spi_sclk),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .rst_core_n (rst_core_n),
        .rst_bx_n   (rst_bx_n),
        .rst_spi_n  (rst_spi_n),
        .test_mode  (1'b1),
        .scan_en    (1'b1),
        .link_d     (link_d),
        .out_d      (out_d),
        .out_frame  (out_frame),
        .out_clk    (out_clk),
        .spi_miso   (spi_miso)
    );

endmodule

// ----------------------------------------------------------------------------
//  Check bound into every gate
// ----------------------------------------------------------------------------

module gate_passes_clock (
    input  logic clk,
    input  logic scan_en,
    input  logic gclk
);

    logic seen_low = 1'b0;

    // The gate latch is transparent while clk is low, so it holds the scan
    // enable from the first falling edge on
    always_ff @(negedge clk) begin
        seen_low <= 1'b1;
    end

    always_comb begin
        assert (scan_en);
        if (seen_low) begin
            assert (gclk == clk);
        end
        cover (seen_low && gclk);
    end

endmodule

bind brecon_clkgate gate_passes_clock u_passes (
    .clk     (clk),
    .scan_en (scan_en),
    .gclk    (gclk)
);
