bind capture_side system_limit_watch limit_watch (
    .ctl_clk, .limit(fco_error_limit), .good(side_good)
);
