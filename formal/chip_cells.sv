// ============================================================================
//  chip_cells.sv    Behavioral pads, kit cells and macros for chip proofs
// ============================================================================

// ----------------------------------------------------------------------------
//  Pads
// ----------------------------------------------------------------------------

module sg13g2_IOPadIn (
    input  logic pad,
    output logic p2c
);

    assign p2c = pad;

endmodule

module sg13g2_IOPadOut30mA (
    output logic pad,
    input  logic c2p
);

    assign pad = c2p;

endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

// ----------------------------------------------------------------------------
//  Standard cells
// ----------------------------------------------------------------------------

module sg13g2_dfrbp_1 (
    input  logic CLK,
    input  logic D,
    input  logic RESET_B,
    output logic Q,
    output logic Q_N
);

    always_ff @(posedge CLK or negedge RESET_B) begin
        if (!RESET_B) begin
            Q <= 1'b0;
        end else begin
            Q <= D;
        end
    end

    assign Q_N = ~Q;

endmodule

module sg13g2_inv_4 (
    input  logic A,
    output logic Y
);

    assign Y = ~A;

endmodule

module sg13g2_buf_4 (
    input  logic A,
    output logic X
);

    assign X = A;

endmodule

module sg13g2_mux2_2 (
    input  logic A0,
    input  logic A1,
    input  logic S,
    output logic X
);

    assign X = S ? A1 : A0;

endmodule

// ----------------------------------------------------------------------------
//  SRAM macros
// ----------------------------------------------------------------------------

(* blackbox *)
module RM_IHPSG13_1P_512x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [8:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [8:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM
);
endmodule

(* blackbox *)
module RM_IHPSG13_1P_512x16_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [8:0]  A_ADDR,
    input  logic [15:0] A_DIN,
    input  logic        A_DLY,
    output logic [15:0] A_DOUT,
    input  logic [15:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [8:0]  A_BIST_ADDR,
    input  logic [15:0] A_BIST_DIN,
    input  logic [15:0] A_BIST_BM
);
endmodule
