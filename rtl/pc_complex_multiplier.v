// Pipelined complex multiplier

module pc_complex_multiplier #(
    parameter OPERAND_WIDTH = 16,
    parameter COEFFICIENT_WIDTH = 12
) (
    input  wire                                     clk_first,
    input  wire                                     clk_second,
    input  wire [OPERAND_WIDTH-1:0]                 operand_i,
    input  wire [OPERAND_WIDTH-1:0]                 operand_q,
    input  wire [COEFFICIENT_WIDTH-1:0]             coefficient_i,
    input  wire [COEFFICIENT_WIDTH-1:0]             coefficient_q,
    output reg  [OPERAND_WIDTH+COEFFICIENT_WIDTH:0] product_i,
    output reg  [OPERAND_WIDTH+COEFFICIENT_WIDTH:0] product_q
);

    // The coefficient width must be even; each radix-4 digit covers two bits
    localparam DIGITS = COEFFICIENT_WIDTH / 2;
    localparam PRODUCT_WIDTH = OPERAND_WIDTH + COEFFICIENT_WIDTH + 1;
    localparam ROWS = 2 * DIGITS + 1;

    // Every row's sign bit is inverted, and this constant takes back the
    // weight that the inversion adds, for the rows of both real products.
    function [PRODUCT_WIDTH-1:0] sign_correction;
        input integer digits;
        integer digit;
        begin
            sign_correction = {PRODUCT_WIDTH{1'b0}};
            for (digit = 0; digit < digits; digit = digit + 1) begin
                sign_correction = sign_correction - ({{(PRODUCT_WIDTH-1){1'b0}}, 1'b1} << (OPERAND_WIDTH + 2 * digit + 1));
            end
        end
    endfunction

    localparam [PRODUCT_WIDTH-1:0] CORRECTION = sign_correction(DIGITS);

    // Recode both coefficients into radix-4 Booth digits
    wire [COEFFICIENT_WIDTH:0] padded_i = {coefficient_i, 1'b0};
    wire [COEFFICIENT_WIDTH:0] padded_q = {coefficient_q, 1'b0};
    wire [DIGITS-1:0] one_i;
    wire [DIGITS-1:0] two_i;
    wire [DIGITS-1:0] negative_i;
    wire [DIGITS-1:0] one_q;
    wire [DIGITS-1:0] two_q;
    wire [DIGITS-1:0] negative_q;

    genvar digit;
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_recode
            wire [2:0] bits_i = padded_i[2*digit+2:2*digit];
            wire [2:0] bits_q = padded_q[2*digit+2:2*digit];

            assign one_i[digit] = bits_i[1] ^ bits_i[0];
            assign two_i[digit] = (bits_i == 3'b100) | (bits_i == 3'b011);
            assign negative_i[digit] = bits_i[2];
            assign one_q[digit] = bits_q[1] ^ bits_q[0];
            assign two_q[digit] = (bits_q == 3'b100) | (bits_q == 3'b011);
            assign negative_q[digit] = bits_q[2];
        end
    endgenerate

    // Form the rows of a * c - b * d (real) and a * d + b * c (imaginary).
    // A negated digit is inverted here and completed by a one in the
    // free low bits of the next row.
    wire [OPERAND_WIDTH:0] single_a = {operand_i[OPERAND_WIDTH-1], operand_i};
    wire [OPERAND_WIDTH:0] single_b = {operand_q[OPERAND_WIDTH-1], operand_q};
    wire [OPERAND_WIDTH:0] double_a = {operand_i, 1'b0};
    wire [OPERAND_WIDTH:0] double_b = {operand_q, 1'b0};
    wire [ROWS*PRODUCT_WIDTH-1:0] rows_i;
    wire [ROWS*PRODUCT_WIDTH-1:0] rows_q;
    wire [4*DIGITS-1:0] row_negative;

    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_row
            wire [OPERAND_WIDTH:0] ac = ({(OPERAND_WIDTH+1){one_i[digit]}} & single_a) | ({(OPERAND_WIDTH+1){two_i[digit]}} & double_a);
            wire [OPERAND_WIDTH:0] bd = ({(OPERAND_WIDTH+1){one_q[digit]}} & single_b) | ({(OPERAND_WIDTH+1){two_q[digit]}} & double_b);
            wire [OPERAND_WIDTH:0] ad = ({(OPERAND_WIDTH+1){one_q[digit]}} & single_a) | ({(OPERAND_WIDTH+1){two_q[digit]}} & double_a);
            wire [OPERAND_WIDTH:0] bc = ({(OPERAND_WIDTH+1){one_i[digit]}} & single_b) | ({(OPERAND_WIDTH+1){two_i[digit]}} & double_b);
            wire negative_ac = negative_i[digit];
            wire negative_bd = ~negative_q[digit];
            wire negative_ad = negative_q[digit];
            wire negative_bc = negative_i[digit];
            wire [OPERAND_WIDTH:0] signed_ac = ac ^ {(OPERAND_WIDTH+1){negative_ac}};
            wire [OPERAND_WIDTH:0] signed_bd = bd ^ {(OPERAND_WIDTH+1){negative_bd}};
            wire [OPERAND_WIDTH:0] signed_ad = ad ^ {(OPERAND_WIDTH+1){negative_ad}};
            wire [OPERAND_WIDTH:0] signed_bc = bc ^ {(OPERAND_WIDTH+1){negative_bc}};
            wire [1:0] carry_in_ac;
            wire [1:0] carry_in_bd;
            wire [1:0] carry_in_ad;
            wire [1:0] carry_in_bc;

            assign row_negative[4*digit+3:4*digit] = {negative_bc, negative_ad, negative_bd, negative_ac};

            if (digit == 0) begin : g_first
                assign carry_in_ac = 2'b00;
                assign carry_in_bd = 2'b00;
                assign carry_in_ad = 2'b00;
                assign carry_in_bc = 2'b00;
            end else begin : g_next
                assign carry_in_ac = {1'b0, row_negative[4*digit-4]};
                assign carry_in_bd = {1'b0, row_negative[4*digit-3]};
                assign carry_in_ad = {1'b0, row_negative[4*digit-2]};
                assign carry_in_bc = {1'b0, row_negative[4*digit-1]};
            end

            // Place each row at its digit's weight; the one of the row below lands two bits lower
            wire [PRODUCT_WIDTH+1:0] shifted_ac = {~signed_ac[OPERAND_WIDTH], signed_ac[OPERAND_WIDTH-1:0], carry_in_ac} << (2 * digit);
            wire [PRODUCT_WIDTH+1:0] shifted_bd = {~signed_bd[OPERAND_WIDTH], signed_bd[OPERAND_WIDTH-1:0], carry_in_bd} << (2 * digit);
            wire [PRODUCT_WIDTH+1:0] shifted_ad = {~signed_ad[OPERAND_WIDTH], signed_ad[OPERAND_WIDTH-1:0], carry_in_ad} << (2 * digit);
            wire [PRODUCT_WIDTH+1:0] shifted_bc = {~signed_bc[OPERAND_WIDTH], signed_bc[OPERAND_WIDTH-1:0], carry_in_bc} << (2 * digit);

            assign rows_i[2*digit*PRODUCT_WIDTH+:PRODUCT_WIDTH] = shifted_ac[PRODUCT_WIDTH+1:2];
            assign rows_i[(2*digit+1)*PRODUCT_WIDTH+:PRODUCT_WIDTH] = shifted_bd[PRODUCT_WIDTH+1:2];
            assign rows_q[2*digit*PRODUCT_WIDTH+:PRODUCT_WIDTH] = shifted_ad[PRODUCT_WIDTH+1:2];
            assign rows_q[(2*digit+1)*PRODUCT_WIDTH+:PRODUCT_WIDTH] = shifted_bc[PRODUCT_WIDTH+1:2];
        end
    endgenerate

    // Add the last digits' ones and the sign correction in one more row
    wire [1:0] last_ac_bd = row_negative[4*DIGITS-4] + row_negative[4*DIGITS-3];
    wire [1:0] last_ad_bc = row_negative[4*DIGITS-2] + row_negative[4*DIGITS-1];

    assign rows_i[ROWS*PRODUCT_WIDTH-1:(ROWS-1)*PRODUCT_WIDTH] = CORRECTION | (last_ac_bd << (2 * DIGITS - 2));
    assign rows_q[ROWS*PRODUCT_WIDTH-1:(ROWS-1)*PRODUCT_WIDTH] = CORRECTION | (last_ad_bc << (2 * DIGITS - 2));

    // Reduce each part to a carry-save pair. Each compressor takes the three
    // oldest vectors and appends two new ones, which gives a balanced tree.
    localparam VECTORS = 3 * ROWS - 4;

    wire [2*PRODUCT_WIDTH-1:0] tree_sum;
    wire [2*PRODUCT_WIDTH-1:0] tree_carry;

    genvar part;
    genvar row;
    generate
        for (part = 0; part < 2; part = part + 1) begin : g_tree
            wire [ROWS*PRODUCT_WIDTH-1:0] part_rows = (part == 0) ? rows_i : rows_q;
            wire [PRODUCT_WIDTH-1:0] vector [0:VECTORS-1];

            for (row = 0; row < ROWS; row = row + 1) begin : g_row
                assign vector[row] = part_rows[PRODUCT_WIDTH*row+:PRODUCT_WIDTH];
            end

            for (row = 0; row < ROWS - 2; row = row + 1) begin : g_compress
                wire [PRODUCT_WIDTH-1:0] x = vector[3*row];
                wire [PRODUCT_WIDTH-1:0] y = vector[3*row+1];
                wire [PRODUCT_WIDTH-1:0] z = vector[3*row+2];
                wire [PRODUCT_WIDTH-1:0] majority = (x & y) | (x & z) | (y & z);

                assign vector[ROWS+2*row] = x ^ y ^ z;
                assign vector[ROWS+2*row+1] = {majority[PRODUCT_WIDTH-2:0], 1'b0};
            end

            assign tree_sum[PRODUCT_WIDTH*part+:PRODUCT_WIDTH] = vector[VECTORS-2];
            assign tree_carry[PRODUCT_WIDTH*part+:PRODUCT_WIDTH] = vector[VECTORS-1];
        end
    endgenerate

    wire [PRODUCT_WIDTH-1:0] sum_i = tree_sum[PRODUCT_WIDTH-1:0];
    wire [PRODUCT_WIDTH-1:0] carry_i = tree_carry[PRODUCT_WIDTH-1:0];
    wire [PRODUCT_WIDTH-1:0] sum_q = tree_sum[2*PRODUCT_WIDTH-1:PRODUCT_WIDTH];
    wire [PRODUCT_WIDTH-1:0] carry_q = tree_carry[2*PRODUCT_WIDTH-1:PRODUCT_WIDTH];

    // Register the pairs
    reg [PRODUCT_WIDTH-1:0] sum_i_r;
    reg [PRODUCT_WIDTH-1:0] carry_i_r;
    reg [PRODUCT_WIDTH-1:0] sum_q_r;
    reg [PRODUCT_WIDTH-1:0] carry_q_r;

    always @(posedge clk_first) begin
        sum_i_r <= sum_i;
        carry_i_r <= carry_i;
        sum_q_r <= sum_q;
        carry_q_r <= carry_q;
    end

    // Resolve the carries
    always @(posedge clk_second) begin
        product_i <= sum_i_r + carry_i_r;
        product_q <= sum_q_r + carry_q_r;
    end

endmodule
