#include <algorithm>
#include <chrono>
#include <memory>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <deque>
#include <fstream>
#include <limits>
#include <sstream>
#include <string>
#include <vector>

#include "Vsystem_harness.h"
#include "verilated.h"

using Time = uint64_t;
static const Time NEVER = std::numeric_limits<Time>::max();
static const double FS_PER_PS = 1000.0;

static Time at_ps(double ps) {
    return ps <= 0 ? 0 : static_cast<Time>(std::llround(ps * FS_PER_PS));
}

struct Window {
    double start;
    double end;
};

// FCO lane word sent instead of 111000 inside the window
struct FcoBreak {
    double start;
    double end;
    int word;
};

// one ADC, DCO centred in each bit
struct Adc {
    std::string name;
    double origin_ps = 0;
    double sample_ps = 12500;
    long first = 0;
    std::vector<int16_t> samples;
    long count = 0;
    std::vector<Window> stops;
    std::vector<FcoBreak> fco_breaks;

    long bit = 0;
    long dco_edge = 0;
    Time next_bit = 0;
    Time next_dco = 0;
    uint32_t noise = 12345;

    // scene sample behind each captured entry
    std::deque<std::pair<long, uint64_t>> recent;
    long offset = 0;
    bool matched = false;
    long mismatches = 0;
    long checked = 0;
    FILE* map_log = nullptr;

    double bit_ps() const { return sample_ps / 6.0; }
    double bit_start(long k) const { return origin_ps + k * bit_ps(); }

    bool stopped(double ps) const {
        for (const Window& window : stops)
            if (ps >= window.start && ps < window.end)
                return true;
        return false;
    }

    int fco_word(double ps) const {
        for (const FcoBreak& window : fco_breaks)
            if (ps >= window.start && ps < window.end)
                return window.word;
        return 0x38;
    }

    // samples outside the scene are small pseudo-random codes, so that the map stays unique
    uint64_t word(long n, int channel) const {
        if (n >= 0 && n < count)
            return static_cast<uint64_t>(samples[n * 4 + channel]) & 0xfff;
        uint32_t state = static_cast<uint32_t>(n) * 2654435761u + channel * 40503u;
        state ^= state >> 13;
        state *= 0x5bd1e995u;
        state ^= state >> 15;
        return (state & 0x3f) ^ 0xfe0;
    }

    uint64_t packed(long n) const {
        uint64_t value = 0;
        for (int channel = 0; channel < 4; channel++)
            value |= word(n, channel) << (12 * channel);
        return value;
    }

    void start() {
        bit = 0;
        dco_edge = 0;
        next_bit = at_ps(bit_start(0));
        next_dco = at_ps(bit_start(0) + 0.5 * bit_ps());
    }

    void drive_bit(uint8_t& lanes, uint8_t& fco, double ps) {
        long n = first + bit / 6;
        int position = static_cast<int>(bit % 6);
        if (!stopped(ps)) {
            uint8_t value = 0;
            for (int channel = 0; channel < 4; channel++) {
                uint64_t sample = word(n, channel);
                value |= ((sample >> (11 - position)) & 1) << (2 * channel);
                value |= ((sample >> (5 - position)) & 1) << (2 * channel + 1);
            }
            lanes = value;
            // a word is wrong or right as a whole, decided at its first bit
            fco = (fco_word(bit_start(bit - position)) >> (5 - position)) & 1;
            if (position == 5) {
                recent.emplace_back(n, packed(n));
                if (recent.size() > 16)
                    recent.pop_front();
            }
        }
        bit++;
        next_bit = at_ps(bit_start(bit));
    }

    void drive_dco(uint8_t& dco, double ps) {
        if (!stopped(ps))
            dco = (dco_edge & 1) == 0;
        dco_edge++;
        next_dco = at_ps(bit_start(dco_edge) + 0.5 * bit_ps());
    }

    void capture(uint32_t index, uint64_t value, double ps) {
        checked++;
        // keep the offset in force when it still fits, because neighbouring samples can be equal
        if (matched)
            for (const auto& entry : recent)
                if (entry.first == static_cast<long>(index) + offset && entry.second == value)
                    return;
        for (auto it = recent.rbegin(); it != recent.rend(); ++it) {
            if (it->second == value) {
                long found = it->first - static_cast<long>(index);
                if (!matched || found != offset)
                    std::fprintf(map_log, "%s %.0f %u %ld\n", name.c_str(), ps, index, found);
                offset = found;
                matched = true;
                return;
            }
        }
        mismatches++;
        if (matched || checked == 1)
            std::fprintf(map_log, "%s %.0f %u unmatched\n", name.c_str(), ps, index);
        matched = false;
    }
};

struct Pulse {
    double rise;
    double width;
};

struct AngleChange {
    double at;
    uint16_t value;
};

struct SpiStep {
    std::string kind;
    double at = 0;
    uint32_t address = 0;
    uint32_t data = 0;
    uint32_t mask = 0;
    std::string label;
};

struct PinEvent {
    Time at;
    int pin;
    int value;
    bool sample;
};

// host SPI, mode 0
struct SpiHost {
    double half_ps = 125000;
    std::vector<SpiStep> script;
    size_t step = 0;
    std::vector<PinEvent> events;
    size_t event = 0;
    std::vector<int> received;
    bool busy = false;
    double free_at = 0;
    int failures = 0;
    FILE* log = nullptr;

    enum { PIN_CS = 0, PIN_SCK = 1, PIN_MOSI = 2 };

    Time next() const {
        if (busy)
            return event < events.size() ? events[event].at : NEVER;
        if (step < script.size())
            return at_ps(std::max(free_at, script[step].at));
        return NEVER;
    }

    void begin(double now) {
        const SpiStep& current = script[step];
        std::vector<int> bytes;
        if (current.kind == "write") {
            bytes = {0x02, static_cast<int>(current.address >> 8) & 0xff, static_cast<int>(current.address) & 0xff};
            for (int k = 3; k >= 0; k--)
                bytes.push_back((current.data >> (8 * k)) & 0xff);
        } else {
            bytes = {0x03, static_cast<int>(current.address >> 8) & 0xff, static_cast<int>(current.address) & 0xff, 0};
            for (int k = 0; k < 5; k++)
                bytes.push_back(0);
        }
        events.clear();
        event = 0;
        received.clear();
        double t = now;
        events.push_back({at_ps(t), PIN_CS, 0, false});
        t += 150000;
        for (int value : bytes)
            for (int position = 7; position >= 0; position--) {
                events.push_back({at_ps(t), PIN_MOSI, (value >> position) & 1, false});
                events.push_back({at_ps(t + half_ps - 40000), PIN_SCK, 1, true});
                events.push_back({at_ps(t + 2 * half_ps - 40000), PIN_SCK, 0, false});
                t += 2 * half_ps;
            }
        t += 150000;
        events.push_back({at_ps(t), PIN_CS, 1, false});
        free_at = t + 300000;
        busy = true;
    }

    void finish(double now) {
        const SpiStep& current = script[step];
        if (current.kind == "read") {
            uint32_t value = 0;
            int status = 0;
            for (int k = 32; k < 64; k++)
                value = value << 1 | received[k];
            for (int k = 64; k < 72; k++)
                status = status << 1 | received[k];
            // the unmapped read and the read after a failed write end with the error bits of the status byte
            int wanted = current.label == "unmapped" ? 0x55 : current.label == "write_error_seen" ? 0x58 : 0x50;
            bool ok = (value & current.mask) == (current.data & current.mask) && status == wanted;
            if (!ok)
                failures++;
            std::fprintf(log, "read %.0f %04x %08x %02x %s %s\n", now, current.address, value, status,
                         ok ? "ok" : "FAIL", current.label.c_str());
        } else {
            std::fprintf(log, "write %.0f %04x %08x %s\n", now, current.address, current.data, current.label.c_str());
        }
        busy = false;
        step++;
    }

    void apply(Time now, double now_ps, uint8_t& cs_n, uint8_t& sck, uint8_t& mosi, uint8_t miso) {
        if (!busy) {
            if (step < script.size() && now >= at_ps(std::max(free_at, script[step].at)))
                begin(now_ps);
            else
                return;
        }
        while (event < events.size() && events[event].at <= now) {
            const PinEvent& pin = events[event];
            if (pin.pin == PIN_CS)
                cs_n = pin.value;
            else if (pin.pin == PIN_MOSI)
                mosi = pin.value;
            else {
                if (pin.sample)
                    received.push_back(miso & 1);
                sck = pin.value;
            }
            event++;
        }
        if (event == events.size())
            finish(now_ps);
    }
};

// RGMII receiver
struct Rgmii {
    std::vector<uint8_t> bytes;
    bool in_frame = false;
    bool rise_enable = false;
    int low = 0;
    double last_byte_ps = 0;
    int frames = 0;
    int bad = 0;
    int errors = 0;
    FILE* out = nullptr;

    static uint32_t crc32(const uint8_t* data, size_t length) {
        uint32_t crc = 0xffffffffu;
        for (size_t i = 0; i < length; i++) {
            crc ^= data[i];
            for (int k = 0; k < 8; k++)
                crc = (crc >> 1) ^ (0xedb88320u & (0u - (crc & 1)));
        }
        return ~crc;
    }

    void close_frame() {
        in_frame = false;
        frames++;
        const char* verdict = "ok";
        size_t length = bytes.size();
        bool preamble = length >= 8;
        for (size_t k = 0; k < 7 && preamble; k++)
            preamble = bytes[k] == 0x55;
        if (!preamble || bytes[7] != 0xd5)
            verdict = "preamble";
        else if (length < 8 + 64)
            verdict = "runt";
        else {
            uint32_t fcs = crc32(bytes.data() + 8, length - 12);
            uint32_t sent = bytes[length - 4] | bytes[length - 3] << 8 | bytes[length - 2] << 16
                          | static_cast<uint32_t>(bytes[length - 1]) << 24;
            if (fcs != sent)
                verdict = "crc";
        }
        if (std::strcmp(verdict, "ok") != 0)
            bad++;
        std::fprintf(out, "frame %.0f %s ", last_byte_ps, verdict);
        for (uint8_t value : bytes)
            std::fprintf(out, "%02x", value);
        std::fprintf(out, "\n");
        bytes.clear();
    }

    void rise(uint8_t ctl, uint8_t txd) {
        rise_enable = ctl;
        low = txd & 0xf;
        if (!ctl && in_frame)
            close_frame();
    }

    void fall(uint8_t ctl, uint8_t txd, double now) {
        if (!rise_enable)
            return;
        if (ctl != rise_enable)
            errors++;
        in_frame = true;
        bytes.push_back(static_cast<uint8_t>((txd & 0xf) << 4 | low));
        last_byte_ps = now;
    }
};

struct Config {
    double end_ps = 0;
    double reference_ps = 40000;
    double reset_release_ps = 1000000;
    std::vector<Window> resets;
};

static std::vector<std::string> words_of(const std::string& line) {
    std::istringstream stream(line);
    std::vector<std::string> words;
    std::string word;
    while (stream >> word)
        words.push_back(word);
    return words;
}

static bool load_samples(const std::string& path, Adc& adc) {
    std::ifstream binary(path, std::ios::binary | std::ios::ate);
    if (!binary)
        return false;
    std::streamsize size = binary.tellg();
    binary.seekg(0);
    adc.samples.resize(size / 2);
    binary.read(reinterpret_cast<char*>(adc.samples.data()), size);
    adc.count = size / 8;
    return binary.gcount() == size && adc.count > 0;
}

int main(int argc, char** argv) {
    if (argc < 3) {
        std::fprintf(stderr, "usage: system_tb STIMULUS_DIR OUTPUT_DIR [plusargs]\n");
        return 2;
    }
    std::string in = argv[1];
    std::string out = argv[2];

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);

    Adc left, right;
    left.name = "left";
    right.name = "right";
    Config config;
    SpiHost spi;
    std::vector<Pulse> pulses;
    std::vector<AngleChange> angles;

    std::ifstream text(in + "/stimulus.txt");
    if (!text) {
        std::fprintf(stderr, "system_tb: no stimulus.txt in %s\n", in.c_str());
        return 2;
    }
    std::string line;
    int unknown = 0;
    while (std::getline(text, line)) {
        std::vector<std::string> w = words_of(line);
        if (w.empty() || w[0][0] == '#')
            continue;
        const std::string& key = w[0];
        Adc* adc = w.size() > 1 && w[1] == "right" ? &right : &left;
        if (key == "end_ps") config.end_ps = std::stod(w[1]);
        else if (key == "reference_ps") config.reference_ps = std::stod(w[1]);
        else if (key == "reset_release_ps") config.reset_release_ps = std::stod(w[1]);
        else if (key == "board_reset") config.resets.push_back({std::stod(w[1]), std::stod(w[2])});
        else if (key == "adc") {
            adc->origin_ps = std::stod(w[2]);
            adc->sample_ps = std::stod(w[3]);
            adc->first = std::stol(w[4]);
        } else if (key == "dco_stop") adc->stops.push_back({std::stod(w[2]), std::stod(w[3])});
        else if (key == "fco_break")
            adc->fco_breaks.push_back({std::stod(w[2]), std::stod(w[3]), w.size() > 4 ? std::stoi(w[4], nullptr, 2) : 0x07});
        else if (key == "pulse") pulses.push_back({std::stod(w[1]), std::stod(w[2])});
        else if (key == "angle") angles.push_back({std::stod(w[1]), static_cast<uint16_t>(std::stoul(w[2]))});
        else if (key == "spi_half_ps") spi.half_ps = std::stod(w[1]);
        else if (key == "spi") {
            SpiStep step;
            step.kind = w[1];
            step.at = std::stod(w[2]);
            step.address = std::stoul(w[3], nullptr, 16);
            step.data = std::stoul(w[4], nullptr, 16);
            step.mask = w.size() > 5 ? std::stoul(w[5], nullptr, 16) : 0;
            step.label = w.size() > 6 ? w[6] : "";
            spi.script.push_back(step);
        } else
            unknown++;
    }
    if (unknown || config.end_ps <= 0 || !load_samples(in + "/left.bin", left) || !load_samples(in + "/right.bin", right)) {
        std::fprintf(stderr, "system_tb: stimulus in %s is incomplete or has %d unknown lines\n", in.c_str(), unknown);
        return 2;
    }

    FILE* frames = std::fopen((out + "/frames.txt").c_str(), "w");
    FILE* map_log = std::fopen((out + "/index_map.txt").c_str(), "w");
    spi.log = std::fopen((out + "/spi.txt").c_str(), "w");
    if (!frames || !map_log || !spi.log) {
        std::fprintf(stderr, "system_tb: cannot write in %s\n", out.c_str());
        return 2;
    }
    left.map_log = map_log;
    right.map_log = map_log;

    auto top = std::make_unique<Vsystem_harness>(context.get());
    Rgmii rgmii;
    rgmii.out = frames;

    top->RESET_N = 0;
    top->CS_N = 1;
    top->SCK = 0;
    top->MOSI = 0;
    top->PIXEL_STROBE = 0;
    top->ANGLE = 0;
    left.start();
    right.start();

    long reference_edge = 0;
    Time next_reference = 0;
    bool reference_high = false;
    std::vector<Time> reset_changes = {at_ps(config.reset_release_ps)};
    for (const Window& window : config.resets) {
        reset_changes.push_back(at_ps(window.start));
        reset_changes.push_back(at_ps(window.end));
    }
    std::sort(reset_changes.begin(), reset_changes.end());
    size_t reset_change = 0;
    size_t pulse = 0;
    bool strobe_high = false;
    size_t angle = 0;
    Time end = at_ps(config.end_ps);
    uint8_t txc_seen = 0;
    uint8_t left_clock_seen = 0;
    uint8_t right_clock_seen = 0;
    uint64_t evaluations = 0;
    auto wall_start = std::chrono::steady_clock::now();

    Time now = 0;
    while (now < end && !context->gotFinish()) {
        Time next_design = top->eventsPending() ? top->nextTimeSlot() : NEVER;
        Time next_pulse = NEVER;
        if (pulse < pulses.size())
            next_pulse = at_ps(strobe_high ? pulses[pulse].rise + pulses[pulse].width : pulses[pulse].rise);
        Time next_angle = angle < angles.size() ? at_ps(angles[angle].at) : NEVER;
        Time next_spi = spi.next();
        Time next_reset = reset_change < reset_changes.size() ? reset_changes[reset_change] : NEVER;

        now = std::min({next_design, next_reference, left.next_bit, left.next_dco, right.next_bit, right.next_dco,
                        next_pulse, next_angle, next_spi, next_reset});
        if (now == NEVER || now > end)
            break;
        context->time(now);
        double ps = now / FS_PER_PS;

        if (now == next_reference) {
            reference_high = !reference_high;
            top->REF_CLK = reference_high;
            reference_edge++;
            next_reference = at_ps(reference_edge * 0.5 * config.reference_ps);
        }
        if (now == left.next_bit)
            left.drive_bit(top->ADC_L_D_P, top->ADC_L_FCO_P, ps);
        if (now == left.next_dco)
            left.drive_dco(top->ADC_L_DCO_P, ps);
        if (now == right.next_bit)
            right.drive_bit(top->ADC_R_D_P, top->ADC_R_FCO_P, ps);
        if (now == right.next_dco)
            right.drive_dco(top->ADC_R_DCO_P, ps);
        if (now == next_pulse) {
            strobe_high = !strobe_high;
            top->PIXEL_STROBE = strobe_high;
            if (!strobe_high)
                pulse++;
        }
        if (now == next_angle) {
            top->ANGLE = angles[angle].value;
            angle++;
        }
        while (reset_change < reset_changes.size() && reset_changes[reset_change] <= now)
            reset_change++;
        bool reset_now = ps < config.reset_release_ps;
        for (const Window& window : config.resets)
            if (ps >= window.start && ps < window.end)
                reset_now = true;
        top->RESET_N = !reset_now;
        if (now == next_spi)
            spi.apply(now, ps, top->CS_N, top->SCK, top->MOSI, top->MISO);

        top->eval();
        evaluations++;

        if (top->TXC != txc_seen) {
            txc_seen = top->TXC;
            if (txc_seen)
                rgmii.rise(top->TX_CTL, top->TXD);
            else
                rgmii.fall(top->TX_CTL, top->TXD, ps);
        }
        if (top->left_clock != left_clock_seen) {
            left_clock_seen = top->left_clock;
            if (left_clock_seen && top->left_valid)
                left.capture(top->left_index, top->left_samples, ps);
        }
        if (top->right_clock != right_clock_seen) {
            right_clock_seen = top->right_clock;
            if (right_clock_seen && top->right_valid)
                right.capture(top->right_index, top->right_samples, ps);
        }
    }

    top->final();
#if VM_COVERAGE
    context->coveragep()->write((out + "/coverage.dat").c_str());
#endif
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    double simulated_us = context->time() / FS_PER_PS * 1e-6;

    FILE* summary = std::fopen((out + "/summary.txt").c_str(), "w");
    std::fprintf(summary, "simulated_us %.3f\nwall_s %.3f\nevaluations %llu\nframes %d\nbad_frames %d\n"
                 "rgmii_errors %d\nspi_failures %d\nspi_steps %zu\nspi_done %zu\n"
                 "left_map_checked %ld\nleft_map_unmatched %ld\nright_map_checked %ld\nright_map_unmatched %ld\n",
                 simulated_us, wall, static_cast<unsigned long long>(evaluations), rgmii.frames, rgmii.bad,
                 rgmii.errors, spi.failures, spi.script.size(), spi.step, left.checked, left.mismatches,
                 right.checked, right.mismatches);
    std::fclose(summary);
    std::fclose(frames);
    std::fclose(map_log);
    std::fclose(spi.log);
    std::printf("system_tb: %.1f us simulated in %.1f s (%.2f us/s), %d frames\n", simulated_us, wall,
                simulated_us / wall, rgmii.frames);
    return 0;
}
