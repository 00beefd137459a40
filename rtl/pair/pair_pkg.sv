package pair_pkg;

    localparam int PEAKS = 8;
    localparam int SLOTS = 24;
    localparam int ENTRIES = 80;
    localparam int COST_MAX = 31;
    localparam int AGE_MAX = 15;
    localparam int VARIATION_HALF = 2047;
    localparam int NO_MATCH = 31;

    localparam int READING_DIRECT = 0;
    localparam int READING_UP_FOLDED = 1;
    localparam int READING_DOWN_FOLDED = 2;

    // settings the arbiters use; the ego velocity and scale stay in the top
    typedef struct packed {
        logic [4:0]  control;
        logic [15:0] range_low;
        logic [15:0] range_high;
        logic [15:0] doppler_limit;
        logic [7:0]  ego_tolerance;
        logic [9:0]  continuity_window;
        logic [3:0]  continuity_cap;
        logic [3:0]  magnitude_cap;
        logic [7:0]  magnitude_gate;
        logic [10:0] spread_cap;
        logic [3:0]  resolve_pixels;
        logic [9:0]  resolve_margin;
        logic [2:0]  resolve_shift;
        logic [9:0]  beam_margin;
        logic [9:0]  claim_window;
        logic [7:0]  crosstalk_ratio;
        logic [5:0]  copy_window;
        logic [7:0]  copy_ratio;
    } pair_config_t;

    function automatic logic joint_enabled(pair_config_t settings);
        return settings.control[0];
    endfunction

    function automatic logic near_fold_enabled(pair_config_t settings);
        return settings.control[1];
    endfunction

    function automatic logic shared_enabled(pair_config_t settings);
        return settings.control[2];
    endfunction

    function automatic logic claims_enabled(pair_config_t settings);
        return settings.control[3];
    endfunction

    function automatic logic resolve_enabled(pair_config_t settings);
        return settings.control[4];
    endfunction

    // candidate as a lane holds it, magnitude corrected for the window loss
    typedef struct packed {
        logic [14:0] position;
        logic [9:0]  magnitude;
        logic [10:0] corrected;
    } peak_t;

    // a lane's pair after collection, in take order
    typedef struct packed {
        logic        valid;
        logic [3:0]  up_peak;
        logic [3:0]  down_peak;
        logic [14:0] up_position;
        logic [14:0] down_position;
        logic [9:0]  up_magnitude;
        logic [9:0]  down_magnitude;
        logic [1:0]  reading;
        logic        ambiguous;
        logic        near_fold;
        logic        shared;
        logic        track_decided;
        logic        firm;
        logic [3:0]  age;
        logic [10:0] variation_direct;
        logic [10:0] variation_folded;
    } pair_slot_t;

    // history entry as every lane keeps it for its 24 slots
    typedef struct packed {
        logic [14:0] up_position;
        logic [14:0] down_position;
        logic [1:0]  reading;
        logic        firm;
        logic [3:0]  age;
        logic [10:0] variation_direct;
        logic [10:0] variation_folded;
    } history_entry_t;

    typedef struct packed {
        logic           write;
        logic [4:0]     slot;
        history_entry_t entry;
    } history_write_t;

    // candidate fields of the claim test
    typedef struct packed {
        logic [14:0] position;
        logic [9:0]  magnitude;
    } candidate_t;

    // what the boundary passes compare of a pair
    typedef struct packed {
        logic        valid;
        logic [14:0] up_position;
        logic [14:0] down_position;
        logic [10:0] strength;
    } pair_probe_t;

    // list parameters of one beam for a run
    typedef struct packed {
        logic       up_page;
        logic       down_page;
        logic [3:0] up_count;
        logic [3:0] down_count;
        logic       up_low_present;
        logic       down_low_present;
    } list_run_t;

    // streams between the arbiters for the boundary of beams 3 and 4
    typedef struct packed {
        logic        write;
        logic        direction;
        logic        page;
        logic [3:0]  index;
        logic [14:0] position;
        logic [9:0]  magnitude;
    } edge_list_t;

    typedef struct packed {
        logic        write;
        logic [2:0]  index;
        pair_probe_t pair;
    } edge_pair_t;

    typedef struct packed {
        logic        write;
        logic [2:0]  index;
        logic [11:0] direct;
        logic [11:0] folded;
    } edge_fold_t;

    // per-pixel counts of one side
    typedef struct packed {
        logic [6:0] pairs;
        logic [6:0] ambiguous;
        logic [6:0] near_fold;
        logic [6:0] shared;
        logic [6:0] claimed;
        logic [6:0] track_decided;
        logic [6:0] beam_decided;
        logic [6:0] swapped;
        logic [6:0] lone;
    } side_counts_t;

    // doppler sum of a reading
    function automatic logic signed [16:0] doppler_of(logic [1:0] reading, logic [14:0] up, logic [14:0] down);
        case (reading)
            2'd1:    return 17'(down) + 17'(up);
            2'd2:    return -(17'(down) + 17'(up));
            default: return 17'(down) - 17'(up);
        endcase
    endfunction

    // range sum of a reading
    function automatic logic signed [16:0] range_of(logic [1:0] reading, logic [14:0] up, logic [14:0] down);
        case (reading)
            2'd1:    return 17'(down) - 17'(up);
            2'd2:    return 17'(up) - 17'(down);
            default: return 17'(down) + 17'(up);
        endcase
    endfunction

    // steadier of two variations, 2 for folded, 1 for direct, 0 for neither
    function automatic logic [1:0] steadier(logic [12:0] direct, logic [12:0] folded,
                                            logic [9:0] margin, logic [2:0] shift);
        logic [14:0] folded_total;
        logic [14:0] direct_total;
        folded_total = 15'(folded) + 15'(folded >> shift) + 15'(margin);
        direct_total = 15'(direct) + 15'(direct >> shift) + 15'(margin);
        if (folded_total <= 15'(direct))
            return 2'd2;
        if (direct_total <= 15'(folded))
            return 2'd1;
        return 2'd0;
    endfunction

endpackage
