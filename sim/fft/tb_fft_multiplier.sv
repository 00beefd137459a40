module tb_fft_multiplier;

    logic        clk = 1'b0;
    logic [17:0] a = '0, b = '0;
    logic [35:0] p_all, p_window, p_none;
    int          errors = 0;
    int          checked = 0;

    always #4 clk = !clk;

    fft_multiplier all_registers (.clk, .a, .b, .p(p_all));
    fft_multiplier #(.PIPELINE_REGISTER(1'b0)) window_registers (.clk, .a, .b, .p(p_window));
    fft_multiplier #(.INPUT_REGISTER(1'b0), .PIPELINE_REGISTER(1'b0), .OUTPUT_REGISTER(1'b0))
        no_registers (.clk, .a, .b, .p(p_none));

    // reference products by age in cycles
    logic signed [35:0] expected [4];

    task automatic compare(string name, logic [35:0] got, logic signed [35:0] want);
        if (got !== want) begin
            errors++;
            if (errors <= 10)
                $display("%s: %0d, expected %0d", name, $signed(got), want);
        end
    endtask

    initial begin
        for (int n = 0; n < 4000; n++) begin
            @(negedge clk);
            case (n % 8)
                0: begin a = 18'h20000; b = 18'h20000; end
                1: begin a = 18'h1ffff; b = 18'h20000; end
                2: begin a = 18'h3ffff; b = 18'h1ffff; end
                default: begin a = 18'($urandom); b = 18'($urandom); end
            endcase
            #1;
            expected[0] = $signed(a) * $signed(b);
            compare("no registers", p_none, expected[0]);
            if (n >= 3) begin
                compare("input, pipeline and output", p_all, expected[3]);
                compare("input and output", p_window, expected[2]);
                checked++;
            end
            @(posedge clk);
            for (int age = 3; age > 0; age--)
                expected[age] = expected[age - 1];
        end
        $display("%0d products checked, %0d errors", checked, errors);
        if (errors == 0 && checked > 0)
            $display("PASS");
        $finish;
    end

endmodule
