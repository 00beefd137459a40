package fft_pkg;

    localparam int DATA = 18;
    localparam int PRODUCT_SHIFT = 13;
    localparam int PASS_PERIOD = 140;
    localparam int SPLIT_PHASE = 5;

    typedef logic signed [DATA-1:0] data_t;
    typedef logic [8:0] address_t;

    // the digits of a, with a[8] on the high bank bit
    function automatic logic [1:0] bank_of(address_t a);
        return a[1:0] ^ a[3:2] ^ a[5:4] ^ a[7:6] ^ {a[8], 1'b0};
    endfunction

    // packed index m to its load address
    function automatic address_t digit_reverse(logic [8:0] m);
        return {m[0], m[2:1], m[4:3], m[6:5], m[8:7]};
    endfunction

    function automatic logic [8:0] digit_unreverse(address_t a);
        return {a[1:0], a[3:2], a[5:4], a[7:6], a[8]};
    endfunction

    function automatic address_t slot_address(logic [2:0] pass, logic [6:0] count, logic [1:0] slot);
        logic [8:0] base;
        case (pass)
            3'd0: base = {count, 2'b00};
            3'd1: base = {count[6:2], 2'b00, count[1:0]};
            3'd2: base = {count[6:4], 2'b00, count[3:0]};
            3'd3: base = {count[6], 2'b00, count[5:0]};
            default: base = {1'b0, count, 1'b0};
        endcase
        case (pass)
            3'd0: return base | 9'(slot);
            3'd1: return base | (9'(slot) << 2);
            3'd2: return base | (9'(slot) << 4);
            3'd3: return base | (9'(slot) << 6);
            default: return base | {slot[1], 7'd0, slot[0]};
        endcase
    endfunction

    function automatic logic [5:0] twiddle_step(logic [2:0] pass, logic [5:0] count);
        case (pass)
            3'd1: return {count[1:0], 4'd0};
            3'd2: return {count[3:0], 2'd0};
            3'd3: return count[5:0];
            default: return 6'd0;
        endcase
    endfunction

endpackage
