#include <cmath>
#include <cstdint>
#include <cstdio>
#include <fstream>
#include <limits>
#include <sstream>
#include <string>
#include <vector>

#include "Vcapture_tb_top.h"
#include "verilated.h"

struct Pulse {
    double rise;
    double width;
};

struct Fault {
    std::string kind;
    double start;
    double end;
};

struct Stimulus {
    long samples = 0;
    double sample_period = 0;
    double first_sample = 0;
    double dp_period = 0;
    double dp_wander_ppm = 0;
    double dp_wander_period = 1;
    double ctl_period = 0;
    int start_offset = 0;
    double release_strobe_ps = 0;
    std::vector<Pulse> pulses;
    std::vector<Fault> faults;
    std::vector<uint16_t> words;
};

static bool load(const std::string& dir, Stimulus& stimulus) {
    std::ifstream text(dir + "/stimulus.txt");
    if (!text)
        return false;
    std::string line;
    while (std::getline(text, line)) {
        std::istringstream fields(line);
        std::string key;
        fields >> key;
        if (key == "samples") fields >> stimulus.samples;
        else if (key == "sample_period_ps") fields >> stimulus.sample_period;
        else if (key == "first_sample_ps") fields >> stimulus.first_sample;
        else if (key == "dp_period_ps") fields >> stimulus.dp_period;
        else if (key == "dp_wander_ppm") fields >> stimulus.dp_wander_ppm;
        else if (key == "dp_wander_period_ps") fields >> stimulus.dp_wander_period;
        else if (key == "ctl_period_ps") fields >> stimulus.ctl_period;
        else if (key == "start_offset") fields >> stimulus.start_offset;
        else if (key == "release_strobe_ps") fields >> stimulus.release_strobe_ps;
        else if (key == "fault") {
            Fault fault;
            fields >> fault.kind >> fault.start >> fault.end;
            stimulus.faults.push_back(fault);
        } else if (key == "pulse") {
            Pulse pulse;
            fields >> pulse.rise >> pulse.width;
            stimulus.pulses.push_back(pulse);
        }
    }
    std::ifstream binary(dir + "/words.bin", std::ios::binary);
    stimulus.words.resize(stimulus.samples * 6);
    binary.read(reinterpret_cast<char*>(stimulus.words.data()), stimulus.words.size() * 2);
    return binary.gcount() == static_cast<std::streamsize>(stimulus.words.size() * 2)
        && stimulus.samples > 0 && stimulus.ctl_period > 0 && stimulus.dp_period > 0;
}

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 2) {
        std::fprintf(stderr, "usage: capture_tb DIR\n");
        return 2;
    }
    std::string dir = argv[1];
    Stimulus stimulus;
    if (!load(dir, stimulus)) {
        std::fprintf(stderr, "capture_tb: cannot read the stimulus in %s\n", dir.c_str());
        return 2;
    }

    auto* top = new Vcapture_tb_top;
    top->capture_reset = 1;
    top->clkdiv_reset = 1;
    top->ctl_reset = 1;
    top->dp_reset = 1;
    top->delay_load_n = 0;
    top->eclk_stop = 0;
    top->slip_request = 0;
    top->side_good = 0;
    top->pixel_strobe = 0;
    top->start_offset = stimulus.start_offset;
    top->eval();

    const double bit_period = stimulus.sample_period / 6.0;
    const double end_time = stimulus.first_sample + stimulus.samples * stimulus.sample_period;
    const double never = std::numeric_limits<double>::infinity();

    // edge sequences
    long bit = -static_cast<long>(std::floor(stimulus.first_sample / bit_period));
    long dco_edge = bit;
    double next_bit = stimulus.first_sample + bit * bit_period;
    double next_dco = next_bit + 0.5 * bit_period;
    double next_dp = 0.25 * stimulus.dp_period;
    double next_ctl = 0.1 * stimulus.ctl_period;
    size_t pulse = 0;
    bool strobe_high = false;

    FILE* beats = std::fopen((dir + "/beats.txt").c_str(), "w");
    FILE* status = std::fopen((dir + "/status.txt").c_str(), "w");
    FILE* issues = std::fopen((dir + "/issues.txt").c_str(), "w");

    FILE* events = std::fopen((dir + "/events.txt").c_str(), "w");
    bool aligning = false;
    double fco_hold_until = 0;
    long held_cycles = 0;
    long ctl_cycles = 0;
    int aligned_checks = 0;
    double good_time = -1;
    long slips = 0;
    const int slip_interval = 16;

    unsigned overflows_seen = 0;
    bool dp_reset_seen = true;
    // a strobe_release fault resets the capture domain like capture_reset and
    // holds PIXEL_STROBE high from its start until a fixed time after the
    // release that ends it
    bool strobe_held = false;
    bool release_armed = false;
    double held_strobe_end = never;
    double time = 0;
    while (time < end_time) {
        double next_strobe = never;
        if (pulse < stimulus.pulses.size())
            next_strobe = strobe_high ? stimulus.pulses[pulse].rise + stimulus.pulses[pulse].width
                                      : stimulus.pulses[pulse].rise;
        time = std::min({next_bit, next_dco, next_dp, next_ctl, next_strobe, held_strobe_end});
        bool dp_rise = false;
        bool ctl_rise = false;

        bool dco_off = false;
        bool fco_broken = false;
        bool dp_held = false;
        bool dp_stopped = false;
        bool capture_held = false;
        for (const Fault& fault : stimulus.faults) {
            if (fault.kind == "dco" && time >= fault.start && time < fault.end)
                dco_off = true;
            // the supervisor sees a stopped clock after its activity time-out
            if (fault.kind == "dco" && time >= fault.start + 1.5e6 && time < fault.end + 0.2e6)
                capture_held = true;
            if (fault.kind == "capture_reset" && time >= fault.start && time < fault.end)
                capture_held = true;
            if (fault.kind == "strobe_release" && time >= fault.start && time < fault.end) {
                capture_held = true;
                strobe_held = true;
                release_armed = true;
            }
            if (fault.kind == "dp_reset" && time >= fault.start && time < fault.end)
                dp_held = true;
            if (fault.kind == "dp_stall" && time >= fault.start && time < fault.end)
                dp_stopped = true;
            if (fault.kind == "fco" && time >= fault.start && time < fault.end)
                fco_broken = true;
        }

        if (next_bit == time) {
            uint16_t word = 0;
            if (bit >= 0 && bit < static_cast<long>(stimulus.words.size()))
                word = stimulus.words[bit];
            if (!dco_off) {
                top->data_lanes = word & 0xff;
                top->fco = ((word >> 8) & 1) ^ fco_broken;
            }
            bit++;
            next_bit = stimulus.first_sample + bit * bit_period;
        }
        if (next_dco == time) {
            if (!dco_off)
                top->dco = (dco_edge & 1) == 0;
            dco_edge++;
            next_dco = stimulus.first_sample + (dco_edge + 0.5) * bit_period;
        }
        if (next_dp == time) {
            // a stopped dp_clk stays low
            top->dp_clk = !top->dp_clk && !dp_stopped;
            dp_rise = top->dp_clk;
            double wander = 1.0 + stimulus.dp_wander_ppm * 1e-6
                * std::sin(2.0 * M_PI * time / stimulus.dp_wander_period);
            next_dp = time + 0.5 * stimulus.dp_period * wander;
        }
        if (next_ctl == time) {
            top->ctl_clk = !top->ctl_clk;
            ctl_rise = top->ctl_clk;
            next_ctl = time + 0.5 * stimulus.ctl_period;
        }
        if (next_strobe == time) {
            strobe_high = !strobe_high;
            if (!strobe_high)
                pulse++;
        }
        if (held_strobe_end == time) {
            strobe_held = false;
            held_strobe_end = never;
        }
        top->pixel_strobe = strobe_high || strobe_held;

        top->eval();

        if (top->dp_reset && !dp_reset_seen) {
            std::fprintf(beats, "R\n");
            std::fprintf(status, "R\n");
        }
        dp_reset_seen = top->dp_reset;

        if (top->overflow_count != overflows_seen) {
            overflows_seen = top->overflow_count;
            std::fprintf(events, "overflow %.0f\n", time);
        }

        if (dp_rise) {
            if (top->pixel_issue)
                std::fprintf(issues, "%u %.0f\n", top->pixel_number, time);
            if (top->chirp_valid) {
                if (top->chirp_last) {
                    std::fprintf(beats, "E %u\n", top->chirp_tag);
                } else {
                    uint64_t sample = top->chirp_sample;
                    std::fprintf(beats, "S %u %d %d %d %d\n", top->chirp_index,
                                 static_cast<int>(sample & 0xfff), static_cast<int>((sample >> 12) & 0xfff),
                                 static_cast<int>((sample >> 24) & 0xfff), static_cast<int>((sample >> 36) & 0xfff));
                }
            }
            if (top->status_valid)
                std::fprintf(status, "%u %u %u %u %u\n", top->status_pixel, top->status_first,
                             top->status_lost, top->status_short_tail, top->status_truncated);
        }

        // reset release and a stand-in for the alignment supervisor
        if (ctl_rise) {
            ctl_cycles++;
            top->slip_request = 0;
            top->dp_reset = time < 500e3 || dp_held;
            top->ctl_reset = time < 500e3;
            // the supervisor resets the side for 1 us once the FCO word has been wrong too long
            if (top->side_good && top->fco_lost)
                fco_hold_until = time + 1e6;
            if (time < 500e3 || capture_held || time < fco_hold_until) {
                top->clkdiv_reset = 1;
                top->capture_reset = 1;
                top->side_good = 0;
                aligning = false;
                held_cycles = 0;
            } else if (!aligning && !top->side_good) {
                held_cycles++;
                top->delay_load_n = 1;
                top->clkdiv_reset = 0;
                if (held_cycles >= 16 && top->capture_reset) {
                    top->capture_reset = 0;
                    if (time > 500e3)
                        std::fprintf(events, "release %.0f\n", time);
                    if (release_armed) {
                        release_armed = false;
                        held_strobe_end = time + stimulus.release_strobe_ps;
                    }
                }
                if (held_cycles >= 32 && time > stimulus.first_sample + 200e3) {
                    aligning = true;
                    aligned_checks = 0;
                }
            } else if (aligning && ctl_cycles % slip_interval == 0) {
                if (top->fco_aligned) {
                    if (++aligned_checks == 8) {
                        top->side_good = 1;
                        aligning = false;
                        if (good_time < 0)
                            good_time = time;
                        std::fprintf(events, "good %.0f\n", time);
                    }
                } else {
                    aligned_checks = 0;
                    top->slip_request = 1;
                    slips++;
                }
            }
        }
    }

    std::FILE* summary = std::fopen((dir + "/summary.txt").c_str(), "w");
    std::fprintf(summary, "good_ps %.0f\nslips %ld\nfco_errors %u\noverflows %u\nglitches %u\nearly %u\n"
                 "short_tail %u\nlong_tail %u\ntruncated %u\nunmatched %u\nlost %u\nend_ps %.0f\n",
                 good_time, slips, top->fco_error_count, top->overflow_count, top->glitch_count,
                 top->early_count, top->short_tail_count, top->long_tail_count, top->truncated_count,
                 top->unmatched_count, top->lost_count, time);
    std::fclose(summary);
    std::fclose(beats);
    std::fclose(status);
    std::fclose(issues);
    std::fclose(events);
    top->final();
    delete top;
    std::printf("capture_tb: %.1f us simulated, aligned after %ld slips\n", time * 1e-6, slips);
    return good_time < 0 ? 1 : 0;
}
