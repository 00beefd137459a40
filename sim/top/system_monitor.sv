package system_monitor_pkg;

    integer handle = 0;

    function automatic integer log_handle();
        string path;
        if (handle == 0 && $value$plusargs("monitor=%s", path))
            handle = $fopen(path, "w");
        return handle;
    endfunction

endpackage

// engine latency, from the last sample beat of a chirp to its spectrum end beat
module system_engine_watch (
    input logic        clk,
    input logic        reset,
    input logic        in_valid,
    input logic        in_last,
    input logic [19:0] in_tag,
    input logic        out_valid,
    input logic        out_last,
    input logic [19:0] out_tag
);

    logic [63:0] cycle;
    logic [63:0] last_sample_cycle;
    logic [63:0] pending_cycle [4];
    logic [19:0] pending_tag [4];
    logic [1:0]  push_slot;
    logic [1:0]  pop_slot;
    integer      log;

    initial log = system_monitor_pkg::log_handle();

    always_ff @(posedge clk or posedge reset)
        if (reset) begin
            cycle     <= '0;
            push_slot <= '0;
            pop_slot  <= '0;
        end else begin
            cycle <= cycle + 1'b1;
            if (in_valid && !in_last)
                last_sample_cycle <= cycle;
            if (in_valid && in_last) begin
                pending_cycle[push_slot] <= last_sample_cycle;
                pending_tag[push_slot]   <= in_tag;
                push_slot <= push_slot + 1'b1;
            end
            if (out_valid && out_last) begin
                if (log != 0)
                    $fwrite(log, "fft %m %0d %0d %0d %0t\n", out_tag, pending_tag[pop_slot],
                            cycle - pending_cycle[pop_slot], $time);
                pop_slot <= pop_slot + 1'b1;
            end
        end

endmodule

// arbiter cycles per pixel, the pixel records it takes and its pixel sequence state
module system_pair_watch (
    input logic         clk,
    input logic         reset,
    input logic         done,
    input logic [15:0]  cycles,
    input logic         record_valid,
    input logic         record_ready,
    input logic [191:0] record,
    input logic [3:0]   state
);

    integer     log;
    logic [3:0] state_seen;

    initial log = system_monitor_pkg::log_handle();

    always_ff @(posedge clk)
        if (!reset && log != 0) begin
            if (done)
                $fwrite(log, "pair %0d %0t\n", cycles, $time);
            if (record_valid && record_ready)
                $fwrite(log, "record %h %0t\n", record, $time);
            if (state != state_seen)
                $fwrite(log, "state %0d %0t\n", state, $time);
        end

    always_ff @(posedge clk)
        state_seen <= reset ? '0 : state;

endmodule

// pixel record of every frame the framer completes
module system_frame_watch (
    input logic         clk,
    input logic         reset,
    input logic         valid,
    input logic         last,
    input logic [191:0] pixel
);

    integer log;

    initial log = system_monitor_pkg::log_handle();

    always_ff @(posedge clk)
        if (!reset && valid && last && log != 0)
            $fwrite(log, "framed %h %0t\n", pixel, $time);

endmodule

// list-end words written into the candidate FIFOs
module system_list_watch (
    input logic        clk,
    input logic        reset,
    input logic        write,
    input logic [43:0] data
);

    integer log;

    initial log = system_monitor_pkg::log_handle();

    always_ff @(posedge clk)
        if (!reset && write && data[43] && log != 0)
            $fwrite(log, "list %h %0t\n", data, $time);

endmodule
