#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

#include <verilated.h>

#include "Vpair_engine.h"

namespace {

struct Wide {
    uint32_t words[5] = {0, 0, 0, 0, 0};
};

Wide parse_hex(const std::string &text) {
    Wide value;
    int bit = 0;
    for (auto it = text.rbegin(); it != text.rend(); ++it, bit += 4) {
        char c = *it;
        uint32_t digit = c <= '9' ? c - '0' : (c | 0x20) - 'a' + 10;
        value.words[bit / 32] |= digit << (bit % 32);
    }
    return value;
}

std::string hex_of(const uint32_t *words, int count) {
    std::string text;
    char buffer[16];
    for (int k = count - 1; k >= 0; k--) {
        snprintf(buffer, sizeof buffer, "%08x", words[k]);
        text += buffer;
    }
    return text;
}

struct Expected {
    bool valid;
    Wide word;
};

struct Write {
    int beam, direction, page, index;
    Wide peak;
};

class Bench {
public:
    bool verbose = false;

    Bench(int beams, bool plant) : beams(beams), plant(plant) {
        top = new Vpair_engine;
        top->clk = 0;
        top->reset = 1;
        top->start = 0;
        top->list_write = 0;
        top->history_clear = 0;
        top->history_write[0] = top->history_write[1] = top->history_write[2] = 0;
        for (int k = 0; k < 6; k++)
            tick();
        top->reset = 0;
        tick();
    }

    ~Bench() { delete top; }

    void tick() {
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
        cycle++;
        if (top->pair_write)
            writes.push_back({top->pair_beam, top->pair_index,
                              {top->pair_data[0], top->pair_data[1], top->pair_data[2]}});
    }

    void list_write(const Write &write) {
        top->list_write = 1;
        top->list_beam = write.beam;
        top->list_direction = write.direction;
        top->list_page = write.page;
        top->list_index = write.index;
        top->list_peak = (uint64_t(write.peak.words[1]) << 32) | write.peak.words[0];
    }

    int run(std::istream &input) {
        std::string line;
        std::vector<std::string> block;
        while (std::getline(input, line)) {
            if (line.empty() || line[0] == '#')
                continue;
            std::istringstream fields(line);
            std::string command;
            fields >> command;
            if (command == "list") {
                list_write(parse_write(fields));
                tick();
                top->list_write = 0;
            } else if (command == "config") {
                std::string text;
                fields >> text;
                Wide value = parse_hex(text);
                for (int k = 0; k < 5; k++)
                    top->settings[k] = value.words[k];
            } else if (command == "clear") {
                top->history_clear = 1;
                tick();
                top->history_clear = 0;
            } else if (command == "expected") {
                int beam;
                long value;
                fields >> beam >> value;
                top->expected[beam] = uint32_t(value) & 0xFFFFF;
            } else if (command == "history") {
                int beam, slot;
                std::string text;
                fields >> beam >> slot >> text;
                Wide entry = parse_hex(text);
                // write flag in bit 64, slot above the 59-bit entry
                uint64_t low = (uint64_t(entry.words[1]) << 32) | entry.words[0];
                uint64_t packed_low = low | (uint64_t(slot & 31) << 59);
                top->history_beam = beam;
                top->history_write[0] = uint32_t(packed_low);
                top->history_write[1] = uint32_t(packed_low >> 32);
                top->history_write[2] = 1;
                tick();
                top->history_write[0] = top->history_write[1] = top->history_write[2] = 0;
            } else if (command == "run") {
                if (!run_pixel(fields, input))
                    return 1;
            } else {
                fprintf(stderr, "unknown command: %s\n", line.c_str());
                return 1;
            }
        }
        printf("runs %d, pair writes %ld compared, worst %d cycles from start to done\n", runs, compared, worst);
        return failures ? 1 : 0;
    }

private:
    struct Observed {
        int beam, index;
        Wide word;
    };

    Write parse_write(std::istringstream &fields) {
        Write write;
        std::string text;
        fields >> write.beam >> write.direction >> write.page >> write.index >> text;
        write.peak = parse_hex(text);
        return write;
    }

    bool run_pixel(std::istringstream &fields, std::istream &input) {
        int limit;
        for (int beam = 0; beam < beams; beam++) {
            int up_page, down_page, up_count, down_count, up_low, down_low;
            fields >> up_page >> down_page >> up_count >> down_count >> up_low >> down_low;
            set_bit(top->up_page, beam, up_page);
            set_bit(top->down_page, beam, down_page);
            set_bit(top->up_low_present, beam, up_low);
            set_bit(top->down_low_present, beam, down_low);
            top->up_count[beam] = up_count;
            top->down_count[beam] = down_count;
        }
        fields >> limit;

        std::vector<Write> during;
        std::vector<Expected> expected(8 * beams);
        std::vector<int> swapped(beams), lone(beams);
        std::string line, name = last_name;
        while (std::getline(input, line) && line != "end") {
            std::istringstream item(line);
            std::string command;
            item >> command;
            if (command == "during") {
                std::string list;
                item >> list;
                during.push_back(parse_write(item));
            } else if (command == "pair") {
                int beam, index;
                std::string text;
                item >> beam >> index >> text;
                expected[8 * beam + index].valid = text != "-";
                if (text != "-")
                    expected[8 * beam + index].word = parse_hex(text);
            } else if (command == "swapped") {
                int beam;
                item >> beam;
                item >> swapped[beam];
            } else if (command == "lone") {
                int beam;
                item >> beam;
                item >> lone[beam];
            }
        }
        if (plant && !planted)
            for (auto &pair : expected)
                if (pair.valid) {
                    pair.word.words[0] ^= 1;
                    planted = true;
                    break;
                }

        writes.clear();
        top->start = 1;
        tick();
        top->start = 0;
        long started = cycle;
        size_t next = 0;
        int gap = 3;
        long finished = -1;
        while (cycle - started < limit + 200) {
            if (next < during.size() && --gap == 0) {
                list_write(during[next++]);
                gap = 1 + int((cycle * 2654435761u) >> 28) % 4;
            }
            tick();
            top->list_write = 0;
            if (top->done && finished < 0)
                finished = cycle;
            if (finished >= 0 && next == during.size())
                break;
        }
        while (next < during.size()) {
            list_write(during[next++]);
            tick();
            top->list_write = 0;
        }
        runs++;

        bool ok = true;
        if (finished < 0) {
            fprintf(stderr, "run %d: done never rose\n", runs);
            ok = false;
        } else {
            int cycles = int(finished - started);
            if (cycles > worst)
                worst = cycles;
            if (verbose)
                printf("run %d: %d cycles\n", runs, cycles);
            if (cycles > limit) {
                fprintf(stderr, "run %d: done after %d cycles, limit %d\n", runs, cycles, limit);
                ok = false;
            }
        }
        if (int(writes.size()) != 8 * beams) {
            fprintf(stderr, "run %d: %zu pair writes, expected %d\n", runs, writes.size(), 8 * beams);
            ok = false;
        }
        for (size_t k = 0; k < writes.size() && k < expected.size(); k++) {
            const Observed &seen = writes[k];
            const Expected &want = expected[k];
            bool valid = seen.word.words[2] >> 27 & 1;
            if (seen.beam != int(k / 8) || seen.index != int(k % 8)) {
                fprintf(stderr, "run %d: write %zu is beam %d index %d\n", runs, k, seen.beam, seen.index);
                ok = false;
                continue;
            }
            compared++;
            bool same = valid == want.valid;
            if (same && valid)
                same = memcmp(seen.word.words, want.word.words, 3 * sizeof(uint32_t)) == 0;
            if (!same) {
                fprintf(stderr, "run %d beam %zu pair %zu: got %s, model %s\n", runs, k / 8, k % 8,
                        valid ? hex_of(seen.word.words, 3).c_str() : "-",
                        want.valid ? hex_of(want.word.words, 3).c_str() : "-");
                ok = false;
            }
        }
        for (int beam = 0; beam < beams; beam++) {
            if (top->swapped[beam] != swapped[beam] || top->lone[beam] != lone[beam]) {
                fprintf(stderr, "run %d beam %d: swapped %d lone %d, model %d %d\n", runs, beam,
                        top->swapped[beam], top->lone[beam], swapped[beam], lone[beam]);
                ok = false;
            }
        }
        if (!ok) {
            failures++;
            if (failures >= 10) {
                fprintf(stderr, "stopping after %d failing runs\n", failures);
                return false;
            }
        }
        return true;
    }

    template <typename T>
    static void set_bit(T &field, int bit, int value) {
        field = (field & ~(T(1) << bit)) | (T(value & 1) << bit);
    }

    Vpair_engine *top;
    int beams;
    bool plant;
    bool planted = false;
    long cycle = 0;
    int runs = 0;
    int failures = 0;
    int worst = 0;
    long compared = 0;
    std::string last_name;
    std::vector<Observed> writes;
};

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    const char *path = nullptr;
    bool plant = false;
    int beams = 2;
    for (int k = 1; k < argc; k++) {
        if (!strcmp(argv[k], "--plant"))
            plant = true;
        else if (!strncmp(argv[k], "--beams=", 8))
            beams = atoi(argv[k] + 8);
        else if (!strcmp(argv[k], "--cycles"))
            continue;
        else if (argv[k][0] != '+')
            path = argv[k];
    }
    if (!path) {
        fprintf(stderr, "usage: pair_engine_tb [--plant] [--beams=N] cases.txt\n");
        return 2;
    }
    std::ifstream input(path);
    if (!input) {
        fprintf(stderr, "cannot read %s\n", path);
        return 2;
    }
    Bench bench(beams, plant);
    for (int k = 1; k < argc; k++)
        if (!strcmp(argv[k], "--cycles"))
            bench.verbose = true;
    int result = bench.run(input);
    if (plant)
        printf("planted error in the first valid expected pair\n");
    return result;
}
