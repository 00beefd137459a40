bind pair_top system_pair_watch watch (
    .clk(pt_clk), .reset(pt_reset), .done(pixel_done), .cycles(pixel_cycles),
    .record_valid(pixel_valid), .record_ready(pixel_ready), .record(pixel_record),
    .state(pixel_state)
);

bind frame_path system_frame_watch watch (
    .clk(pt_clock), .reset(pt_reset), .valid(in_valid), .last(in_last), .pixel(in_pixel)
);

bind candidate_merge system_list_watch list_watch (
    .clk, .reset, .write, .data
);
