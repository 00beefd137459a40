#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

#include "Vpair_top.h"
#include "Vpair_top___024root.h"
#include "verilated.h"

struct Event {
    std::string kind;
    uint32_t first = 0;
    uint64_t second = 0;
    std::vector<uint32_t> words;
    std::string case_name;
};

static uint64_t parse_hex(const std::string& text) {
    return std::stoull(text, nullptr, 16);
}

static bool load(const std::string& path, std::vector<Event>& events) {
    std::ifstream input(path);
    if (!input)
        return false;
    std::string line;
    std::string case_name = "before the first case";
    while (std::getline(input, line)) {
        std::istringstream fields(line);
        Event event;
        fields >> event.kind;
        if (line.rfind("# case ", 0) == 0)
            case_name = line.substr(7);
        if (event.kind.empty() || event.kind[0] == '#')
            continue;
        event.case_name = case_name;
        std::string a, b;
        if (event.kind == "reg") {
            fields >> a >> b;
            event.first = parse_hex(a);
            event.second = parse_hex(b);
        } else if (event.kind == "read" || event.kind == "idle" || event.kind == "stall" || event.kind == "phase") {
            fields >> a;
            event.first = parse_hex(a);
        } else if (event.kind == "pixel") {
            fields >> a;
            if (a.size() != 48)
                return false;
            for (int word = 0; word < 6; word++)
                event.words.push_back(parse_hex(a.substr(40 - 8 * word, 8)));
        } else if (event.kind == "word") {
            fields >> a >> b;
            event.first = parse_hex(a);
            event.second = parse_hex(b);
        } else if (event.kind == "wait_end" || event.kind == "reset_pt") {
        } else {
            return false;
        }
        events.push_back(event);
    }
    return true;
}

int main(int argc, char** argv) {
    if (argc < 3) {
        std::fprintf(stderr, "usage: pair_tb stimulus.txt output.txt\n");
        return 2;
    }
    std::vector<Event> events;
    if (!load(argv[1], events)) {
        std::fprintf(stderr, "cannot read stimulus %s\n", argv[1]);
        return 2;
    }
    std::FILE* output = std::fopen(argv[2], "w");
    if (!output) {
        std::fprintf(stderr, "cannot write %s\n", argv[2]);
        return 2;
    }

    Verilated::commandArgs(argc, argv);
    Vpair_top top;

    // clocks in picoseconds, dp_clk 120 MHz and pt_clk 90 MHz
    const uint64_t dp_period = 8333;
    const uint64_t pt_period = 11111;
    uint64_t dp_next = 0;
    uint64_t pt_next = 1700;

    std::deque<uint64_t> side_words[2];
    uint64_t pt_cycles = 0;
    long ends_seen = 0;
    long ends_waited = 0;
    int stall_mode = 0;
    bool solve_ready = true;
    unsigned random_state = 12345;

    top.dp_reset = 1;
    top.pt_reset = 1;
    top.candidate_left_write = 0;
    top.candidate_right_write = 0;
    top.pixel_valid = 0;
    top.pair_ready = 0;
    top.register_write = 0;
    top.register_address = 0;

    size_t next_event = 0;
    long idle_left = 0;
    int read_pending = 0;
    uint32_t read_address = 0;
    const uint64_t limit = 8000000000ULL;
    uint64_t last_progress = 0;

    while (true) {
        bool dp_edge = dp_next <= pt_next;
        uint64_t now = dp_edge ? dp_next : pt_next;
        if (now > limit || pt_cycles - last_progress > 200000) {
            static const char* states[] = {"IDLE", "EGO", "LISTS", "CLEAR", "RUN", "COPY", "FOLD",
                                           "WAIT_OUTPUT", "OUTPUT", "HISTORY"};
            unsigned state = top.rootp->pair_top__DOT__pixel_state;
            std::fprintf(stderr, "time-out in case %s at event %zu of %zu: no progress for %llu pt_clk cycles, "
                         "pixel sequence in PIXEL_%s, %ld end beats, %zu and %zu words not yet in the FIFOs\n",
                         next_event < events.size() ? events[next_event].case_name.c_str() : "after the last case",
                         next_event, events.size(), (unsigned long long)(pt_cycles - last_progress),
                         state < 10 ? states[state] : "?", ends_seen, side_words[0].size(), side_words[1].size());
            std::fprintf(output, "timeout %zu\n", next_event);
            std::fclose(output);
            return 1;
        }

        if (dp_edge) {
            // dp_clk: candidate words into the side FIFOs
            top.dp_clk = 0;
            top.eval();
            bool left_accept = top.candidate_left_write && !top.candidate_left_full;
            bool right_accept = top.candidate_right_write && !top.candidate_right_full;
            top.dp_clk = 1;
            top.eval();
            if (left_accept)
                side_words[0].pop_front();
            if (right_accept)
                side_words[1].pop_front();
            top.dp_reset = pt_cycles < 4;
            top.candidate_left_write = !side_words[0].empty() && !top.dp_reset;
            top.candidate_left_data = side_words[0].empty() ? 0 : side_words[0].front();
            top.candidate_right_write = !side_words[1].empty() && !top.dp_reset;
            top.candidate_right_data = side_words[1].empty() ? 0 : side_words[1].front();
            top.eval();
            dp_next += dp_period;
            continue;
        }

        // pt_clk: sample outputs before the edge
        top.pt_clk = 0;
        top.eval();
        bool pixel_accept = top.pixel_valid && top.pixel_ready;
        bool pair_transfer = top.pair_valid && top.pair_ready;
        if (pair_transfer) {
            if (top.pair_last) {
                ends_seen++;
                std::fprintf(output, "end %08x\n", top.pair_pixel[5]);
                last_progress = pt_cycles;
            } else {
                std::fprintf(output, "record %016llx\n", (unsigned long long)top.pair_data);
            }
        }
        if (top.pixel_done)
            std::fprintf(output, "cycles %u\n", (unsigned)top.pixel_cycles);
        if (read_pending == 1)
            std::fprintf(output, "read %03x %08x\n", read_address, top.register_read_data);
        if (read_pending)
            read_pending--;

        top.pt_clk = 1;
        top.eval();
        pt_cycles++;

        // drive inputs for the next cycle
        top.pt_reset = pt_cycles < 4;
        top.register_write = 0;
        if (pixel_accept) {
            top.pixel_valid = 0;
            next_event++;
            last_progress = pt_cycles;
        }

        // the solve takes a pair at most every other cycle
        if (stall_mode == 0)
            solve_ready = !pair_transfer;
        else {
            random_state = random_state * 1103515245u + 12345u;
            solve_ready = !pair_transfer && ((random_state >> 16) % 4 == 0);
        }
        top.pair_ready = solve_ready && !top.pt_reset;

        if (top.pt_reset) {
            top.eval();
            pt_next += pt_period;
            continue;
        }

        if (idle_left > 0) {
            idle_left--;
        } else if (next_event < events.size() && !top.pixel_valid && read_pending == 0) {
            Event& event = events[next_event];
            if (event.kind == "reg") {
                top.register_address = event.first;
                top.register_write_data = (uint32_t)event.second;
                top.register_write = 1;
                next_event++;
            } else if (event.kind == "read") {
                top.register_address = event.first;
                read_address = event.first;
                read_pending = 2;
                next_event++;
            } else if (event.kind == "idle") {
                idle_left = event.first;
                next_event++;
            } else if (event.kind == "stall") {
                stall_mode = event.first;
                next_event++;
            } else if (event.kind == "word") {
                side_words[event.first & 1].push_back(event.second);
                next_event++;
                last_progress = pt_cycles;
            } else if (event.kind == "pixel") {
                for (int word = 0; word < 6; word++)
                    top.pixel_record[word] = event.words[word];
                top.pixel_valid = 1;
            } else if (event.kind == "phase") {
                // wait for a state of the pixel sequence, so that the writes behind it land in one pass
                if (top.rootp->pair_top__DOT__pixel_state == event.first)
                    next_event++;
            } else if (event.kind == "wait_end") {
                if (ends_seen > ends_waited) {
                    ends_waited++;
                    next_event++;
                }
            }
        } else if (next_event >= events.size() && ends_seen >= ends_waited && side_words[0].empty()
                   && side_words[1].empty() && read_pending == 0) {
            break;
        }
        top.eval();
        pt_next += pt_period;
    }

    std::fprintf(output, "done %llu\n", (unsigned long long)pt_cycles);
    std::fclose(output);
    top.final();
    return 0;
}
