#include <svdpi.h>

#include <algorithm>
#include <chrono>
#include <cinttypes>
#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <string>
#include <vector>

namespace {

constexpr int RING_WORDS = 751;
constexpr uint32_t RING_SYNC = 0xAAAAAAAAu;
constexpr uint32_t RING_IDLE = 0xCCCCCCCCu;
constexpr int REQUIRED = 1;
constexpr int SHOW = 12;
constexpr int PREAMBLE = 8;
constexpr int PAYLOAD_AT = PREAMBLE + 42;
constexpr int64_t ETH_CYCLE_PS = 8000;
constexpr int CELLS = 12;

int failures_shown = 0;

void fail(const char* format, ...) __attribute__((format(printf, 1, 2)));

void fail(const char* format, ...) {
    if (failures_shown++ >= SHOW)
        return;
    va_list args;
    va_start(args, format);
    std::printf("FAIL ");
    std::vprintf(format, args);
    std::printf("\n");
    va_end(args);
    std::fflush(stdout);
}

// PER-SECOND COUNTS
struct Second {
    long fb_frames[2] = {0, 0};
    long ring_frames = 0;
    long ring_words = 0;
    long packets[2] = {0, 0};
    long payload_bytes[2] = {0, 0};
    long frame_bytes[2] = {0, 0};
    long products[2] = {0, 0};          // by bank
    long valid_products[2] = {0, 0};
    long subband_blocks = 0;
    long beamlet_blocks = 0;
    long ticks = 0;
    long latency_blocks_min = -1;
    long latency_blocks_max = -1;
    int64_t latency_ps_min = -1;
    int64_t latency_ps_max = -1;
};

std::map<uint32_t, Second> seconds;

// TICKS
struct Tick {
    int64_t at = -1;
    uint32_t second = 0;
    uint32_t block = 0;
    long ordinal = -1;
};

Tick last_tick;
std::map<uint64_t, long> tick_ordinals;     // (second, block) of recent ticks

uint64_t stamp_key(uint32_t second, uint32_t block) { return (uint64_t(second) << 32) | block; }

// LINK SOURCES
// A frame leaves at the first word slot at or after its start time, once an
// idle word has followed the frame before. Slot n of a link starts at the
// n-th rising edge of its word clock.
struct Link {
    std::string name;
    FILE* in = nullptr;
    int pairs = 0;
    double first_ps = 0;
    double half_ps = 0;
    uint64_t idle = 0;
    int64_t slot = -1;
    uint64_t word = 0;
    bool have = false;
    uint64_t start_ps = 0;
    std::vector<uint64_t> frame;
    std::vector<uint8_t> bytes;
    size_t index = 0;
    bool in_frame = false;
    bool gap_done = true;
    long sent = 0;
    long late = 0;
    bool clocked = false;
    int pairs_found = 0;

    // A record holds the start time, the word count and the bytes a word,
    // then the words, most significant byte first.
    void read_frame() {
        uint64_t start;
        uint32_t sizes[2];
        have = false;
        if (std::fread(&start, sizeof start, 1, in) != 1 || std::fread(sizes, sizeof sizes, 1, in) != 1)
            return;
        bytes.resize(size_t(sizes[0]) * sizes[1]);
        if (sizes[1] == 0 || sizes[1] > 8 || std::fread(bytes.data(), 1, bytes.size(), in) != bytes.size()) {
            fail("%s: frame file ends inside a frame", name.c_str());
            return;
        }
        frame.assign(sizes[0], 0);
        for (size_t w = 0; w < frame.size(); ++w)
            for (uint32_t b = 0; b < sizes[1]; ++b)
                frame[w] = (frame[w] << 8) | bytes[w * sizes[1] + b];
        start_ps = start;
        have = true;
    }

    void step() {
        ++slot;
        double at = first_ps + 2.0 * half_ps * slot;
        if (!in_frame && have && gap_done && at >= start_ps) {
            if (at > start_ps + 6667.0)
                ++late;
            in_frame = true;
            index = 0;
        }
        if (in_frame) {
            word = frame[index++];
            gap_done = false;
            if (index == frame.size()) {
                in_frame = false;
                ++sent;
                read_frame();
            }
        } else {
            word = idle;
            gap_done = true;
        }
    }

    uint64_t word_at(int64_t at) {
        int64_t n = std::llround((at - first_ps) / (2.0 * half_ps));
        while (slot < n)
            step();
        return word;
    }
};

std::vector<Link> links;

struct Clock {
    std::string name;
    double first_ps;
    double half_ps;
};

std::vector<Clock> clocks;

// RING LINE CHECK
struct Expected {
    uint32_t second = 0;
    uint32_t block = 0;
    uint32_t mode = 0;
    uint32_t length = 0;
    std::vector<uint8_t> bytes;
    std::vector<uint32_t> words;
};

struct LineCheck {
    FILE* in = nullptr;
    int position = 0;
    int ring_size = 8;
    int lanes_found = 0;
    Expected next;
    bool have = false;
    int64_t word_at = -1;
    uint32_t word = 0;
    int lanes = 0;
    bool in_frame = false;
    std::vector<uint32_t> frame;
    int idle_words = 0;
    int64_t frame_at = 0;
    Tick frame_tick;
    long passed = 0;
    long failed = 0;
    long seen = 0;
    long missing = 0;

    void read_next() {
        uint32_t head[4];
        have = false;
        if (!in || std::fread(head, sizeof head, 1, in) != 1)
            return;
        next.second = head[0];
        next.block = head[1];
        next.mode = head[2];
        next.words.resize(RING_WORDS);
        if (std::fread(next.words.data(), sizeof(uint32_t), RING_WORDS, in) != RING_WORDS) {
            ++failed;
            fail("ring expectation file ends inside a frame");
            return;
        }
        have = true;
    }

    static uint32_t crc_word(uint32_t crc, uint32_t data) {
        for (int bit = 31; bit >= 0; --bit) {
            uint32_t feedback = ((crc >> 31) ^ (data >> bit)) & 1u;
            crc = (crc << 1) ^ (feedback ? 0x04C11DB7u : 0u);
        }
        return crc;
    }

    void nibble(int lane, int value, int64_t at) {
        if (at != word_at) {
            if (word_at >= 0) {
                if (lanes != 0xFF) {
                    ++failed;
                    fail("%" PRId64 " ring line word with lanes %02x only", word_at, lanes);
                }
                take(word, word_at);
            }
            word_at = at;
            word = 0;
            lanes = 0;
        }
        word |= uint32_t(value & 0xF) << (4 * lane);
        lanes |= 1 << lane;
    }

    void take(uint32_t value, int64_t at) {
        if (in_frame) {
            frame.push_back(value);
            idle_words = value == RING_IDLE ? idle_words + 1 : 0;
            if (idle_words == 4) {
                in_frame = false;
                ++failed;
                fail("%" PRId64 " ring frame cut after %zu words", frame_at, frame.size());
            } else if (int(frame.size()) == RING_WORDS) {
                in_frame = false;
                check();
            }
        } else if (value == RING_SYNC) {
            in_frame = true;
            frame.assign(1, value);
            idle_words = 0;
            frame_at = at;
            frame_tick = last_tick;
        }
    }

    void check() {
        ++seen;
        uint32_t second = frame[1];
        uint32_t block = frame[2] & 0x3FFFF;
        uint32_t crc = 0xFFFFFFFFu;
        for (int w = 1; w < RING_WORDS - 1; ++w)
            crc = crc_word(crc, frame[w]);
        if (crc != frame[RING_WORDS - 1]) {
            ++failed;
            fail("%" PRId64 " ring frame (%u, %u): CRC expected %08x got %08x", frame_at, second, block, crc,
                 frame[RING_WORDS - 1]);
        } else if (int((frame[2] >> 18) & 7) != position || int((frame[2] >> 21) & 7) != ring_size - 1) {
            ++failed;
            fail("%" PRId64 " ring frame (%u, %u): header word 2 %08x", frame_at, second, block, frame[2]);
        } else {
            ++passed;
        }

        // counts and hop latency
        Second& counts = seconds[second];
        ++counts.ring_frames;
        counts.ring_words += RING_WORDS;
        auto own = tick_ordinals.find(stamp_key(second, block));
        if (own == tick_ordinals.end() || frame_tick.ordinal < 0) {
            ++failed;
            fail("%" PRId64 " ring frame (%u, %u) has no tick of its own block", frame_at, second, block);
        } else {
            long blocks = frame_tick.ordinal - own->second;
            int64_t delay = frame_at - frame_tick.at;
            if (counts.latency_blocks_min < 0 || blocks < counts.latency_blocks_min)
                counts.latency_blocks_min = blocks;
            if (blocks > counts.latency_blocks_max)
                counts.latency_blocks_max = blocks;
            if (counts.latency_ps_min < 0 || delay < counts.latency_ps_min)
                counts.latency_ps_min = delay;
            if (delay > counts.latency_ps_max)
                counts.latency_ps_max = delay;
        }

        // model frame
        while (have && stamp_key(next.second, next.block) < stamp_key(second, block)) {
            if (next.mode == REQUIRED) {
                ++failed;
                ++missing;
                fail("ring frame (%u, %u) never sent", next.second, next.block);
            }
            read_next();
        }
        if (!have || stamp_key(next.second, next.block) != stamp_key(second, block)) {
            ++failed;
            fail("%" PRId64 " ring frame (%u, %u) is not expected", frame_at, second, block);
            return;
        }
        int bad = -1;
        for (int w = 0; w < RING_WORDS && bad < 0; ++w)
            if (frame[w] != next.words[w])
                bad = w;
        if (bad >= 0) {
            ++failed;
            fail("%" PRId64 " ring frame (%u, %u) word %d: expected %08x got %08x", frame_at, second, block, bad,
                 next.words[bad], frame[bad]);
        } else {
            ++passed;
        }
        read_next();
    }

    void finish() {
        while (have) {
            if (next.mode == REQUIRED) {
                ++failed;
                ++missing;
                fail("ring frame (%u, %u) never sent", next.second, next.block);
            }
            read_next();
        }
        if (missing == 0)
            ++passed;
    }
};

LineCheck line;

// BEAMLET PORT CHECK
struct PortCheck {
    int port = 0;
    FILE* in = nullptr;
    Expected next;
    bool have = false;
    bool active = false;
    bool error = false;
    std::vector<uint8_t> frame;
    int64_t frame_at = 0;
    int64_t last_byte_at = -1;
    long passed = 0;
    long failed = 0;
    long seen = 0;
    long missing = 0;

    void read_next() {
        uint32_t head[4];
        have = false;
        if (!in || std::fread(head, sizeof head, 1, in) != 1)
            return;
        next.second = head[0];
        next.block = head[1];
        next.mode = head[2];
        next.bytes.resize(head[3]);
        if (std::fread(next.bytes.data(), 1, head[3], in) != head[3]) {
            ++failed;
            fail("port %d packet file ends inside a packet", port);
            return;
        }
        have = true;
    }

    void cycle(bool enable, bool err, uint8_t data, int64_t at) {
        if (enable) {
            if (!active) {
                active = true;
                error = false;
                frame.clear();
                frame_at = at;
                if (last_byte_at >= 0 && (at - last_byte_at) / ETH_CYCLE_PS - 1 < 12) {
                    ++failed;
                    fail("%" PRId64 " port %d gap of %" PRId64 " bytes before a frame", at, port,
                         (at - last_byte_at) / ETH_CYCLE_PS - 1);
                }
            }
            error = error || err;
            frame.push_back(data);
            last_byte_at = at;
        } else if (active) {
            active = false;
            check();
        }
    }

    void check() {
        ++seen;
        if (error || frame.size() < PAYLOAD_AT + 12 + 4) {
            ++failed;
            fail("%" PRId64 " port %d frame of %zu bytes with TX_ER or too short", frame_at, port, frame.size());
            return;
        }
        const uint8_t* payload = frame.data() + PAYLOAD_AT;
        uint32_t second = uint32_t(payload[4]) << 24 | payload[5] << 16 | payload[6] << 8 | payload[7];
        uint32_t block = uint32_t(payload[8]) << 24 | payload[9] << 16 | payload[10] << 8 | payload[11];
        Second& counts = seconds[second];
        ++counts.packets[port];
        counts.payload_bytes[port] += long(frame.size()) - PAYLOAD_AT - 4;
        counts.frame_bytes[port] += long(frame.size()) - PREAMBLE;

        while (have && stamp_key(next.second, next.block) < stamp_key(second, block)) {
            if (next.mode == REQUIRED) {
                ++failed;
                ++missing;
                fail("port %d packet (%u, %u) never sent", port, next.second, next.block);
            }
            read_next();
        }
        if (!have || stamp_key(next.second, next.block) != stamp_key(second, block)) {
            ++failed;
            fail("%" PRId64 " port %d packet (%u, %u) is not expected", frame_at, port, second, block);
            return;
        }
        size_t bad = frame.size() == next.bytes.size() ? SIZE_MAX : std::min(frame.size(), next.bytes.size());
        for (size_t b = 0; b < std::min(frame.size(), next.bytes.size()); ++b)
            if (frame[b] != next.bytes[b]) {
                bad = b;
                break;
            }
        if (bad != SIZE_MAX) {
            ++failed;
            fail("%" PRId64 " port %d packet (%u, %u) of %zu bytes, byte %zu: expected %02x got %02x", frame_at, port,
                 second, block, frame.size(), bad, bad < next.bytes.size() ? next.bytes[bad] : 0,
                 bad < frame.size() ? frame[bad] : 0);
        } else {
            ++passed;
        }
        read_next();
    }

    void finish() {
        while (have) {
            if (next.mode == REQUIRED) {
                ++failed;
                ++missing;
                fail("port %d packet (%u, %u) never sent", port, next.second, next.block);
            }
            read_next();
        }
        if (missing == 0)
            ++passed;
    }
};

PortCheck ports[2];

// PLAN
// full.txt names the files and clocks:
//   link <name> <file> <pairs> <first edge ps> <half period ps>
//   clock <divider instance> <first edge ps> <half period ps>
//   ring <file> <position> <ring size>
//   port <number> <file>
bool planned = false;
bool plan_ok = false;
auto wall_start = std::chrono::steady_clock::now();

void load_plan() {
    if (planned)
        return;
    planned = true;
    FILE* plan = std::fopen("full.txt", "r");
    if (!plan) {
        fail("cannot open full.txt");
        return;
    }
    char kind[16], name[64], file[256];
    plan_ok = true;
    while (std::fscanf(plan, " %15s", kind) == 1) {
        if (!std::strcmp(kind, "link")) {
            Link link;
            if (std::fscanf(plan, " %63s %255s %d %lf %lf", name, file, &link.pairs, &link.first_ps, &link.half_ps)
                != 5) {
                plan_ok = false;
                break;
            }
            link.name = name;
            link.in = std::fopen(file, "rb");
            for (int p = 0; p < link.pairs; ++p)
                link.idle |= uint64_t(0xC) << (4 * p);
            link.word = link.idle;
            if (!link.in) {
                fail("cannot open %s", file);
                plan_ok = false;
            } else {
                link.read_frame();
            }
            links.push_back(link);
        } else if (!std::strcmp(kind, "clock")) {
            Clock clock;
            if (std::fscanf(plan, " %63s %lf %lf", name, &clock.first_ps, &clock.half_ps) != 3) {
                plan_ok = false;
                break;
            }
            clock.name = name;
            clocks.push_back(clock);
        } else if (!std::strcmp(kind, "ring")) {
            if (std::fscanf(plan, " %255s %d %d", file, &line.position, &line.ring_size) != 3) {
                plan_ok = false;
                break;
            }
            line.in = std::fopen(file, "rb");
            if (!line.in) {
                fail("cannot open %s", file);
                plan_ok = false;
            }
            line.read_next();
        } else if (!std::strcmp(kind, "port")) {
            int number;
            if (std::fscanf(plan, " %d %255s", &number, file) != 2 || number < 0 || number > 1) {
                plan_ok = false;
                break;
            }
            ports[number].port = number;
            ports[number].in = std::fopen(file, "rb");
            if (!ports[number].in) {
                fail("cannot open %s", file);
                plan_ok = false;
            }
            ports[number].read_next();
        } else {
            plan_ok = false;
            break;
        }
    }
    std::fclose(plan);
    if (!plan_ok)
        fail("full.txt is malformed");
}

int link_of(const std::string& scope) {
    for (size_t n = 0; n < links.size(); ++n)
        if (scope.find("." + links[n].name + "_phy.") != std::string::npos)
            return int(n);
    return -1;
}

// Index of a generate block such as lane[3], which Verilator may spell lane__BRA__3__KET__.
int block_index(const std::string& scope, const std::string& block) {
    for (const char* open : {"[", "__BRA__"}) {
        size_t at = scope.find(block + open);
        if (at != std::string::npos)
            return std::atoi(scope.c_str() + at + block.size() + std::strlen(open));
    }
    return -1;
}

void write_results(const char* path) {
    FILE* out = std::fopen(path, "w");
    if (!out)
        return;
    std::fprintf(out, "{\n \"seconds\": {");
    bool first = true;
    for (const auto& [second, c] : seconds) {
        std::fprintf(out,
                     "%s\n  \"%u\": {\"fb_frames\": [%ld, %ld], \"ring_frames\": %ld, \"ring_words\": %ld, "
                     "\"packets\": [%ld, %ld], \"payload_bytes\": [%ld, %ld], \"frame_bytes\": [%ld, %ld], "
                     "\"products\": [%ld, %ld], \"valid_products\": [%ld, %ld], \"subband_blocks\": %ld, "
                     "\"beamlet_blocks\": %ld, \"ticks\": %ld, \"latency_blocks\": [%ld, %ld], "
                     "\"latency_ps\": [%" PRId64 ", %" PRId64 "]}",
                     first ? "" : ",", second, c.fb_frames[0], c.fb_frames[1], c.ring_frames, c.ring_words,
                     c.packets[0], c.packets[1], c.payload_bytes[0], c.payload_bytes[1], c.frame_bytes[0],
                     c.frame_bytes[1], c.products[0], c.products[1], c.valid_products[0], c.valid_products[1],
                     c.subband_blocks, c.beamlet_blocks, c.ticks, c.latency_blocks_min, c.latency_blocks_max,
                     c.latency_ps_min, c.latency_ps_max);
        first = false;
    }
    std::fprintf(out, "\n },\n \"ring\": {\"passed\": %ld, \"failed\": %ld, \"frames\": %ld, \"missing\": %ld},\n",
                 line.passed, line.failed, line.seen, line.missing);
    for (int p = 0; p < 2; ++p)
        std::fprintf(out, " \"port%d\": {\"passed\": %ld, \"failed\": %ld, \"frames\": %ld, \"missing\": %ld},\n", p,
                     ports[p].passed, ports[p].failed, ports[p].seen, ports[p].missing);
    std::fprintf(out, " \"sources\": {");
    for (size_t n = 0; n < links.size(); ++n)
        std::fprintf(out, "%s\"%s\": {\"sent\": %ld, \"late\": %ld}", n ? ", " : "", links[n].name.c_str(),
                     links[n].sent, links[n].late);
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    std::fprintf(out, "},\n \"wall_s\": %.1f\n}\n", wall);
    std::fclose(out);
}

}  // namespace

// DPI
extern "C" int word_clock(const char* scope, double* first_ps, double* half_ps) {
    load_plan();
    std::string name(scope);
    for (const Clock& clock : clocks)
        if (name.size() > clock.name.size() && name.compare(name.size() - clock.name.size() - 1, std::string::npos,
                                                             "." + clock.name) == 0) {
            *first_ps = clock.first_ps;
            *half_ps = clock.half_ps;
            return 1;
        }
    int link = link_of(scope);
    if (link < 0)
        return 0;
    *first_ps = links[link].first_ps;
    *half_ps = links[link].half_ps;
    links[link].clocked = true;
    return 1;
}

extern "C" int word_pair(const char* scope) {
    load_plan();
    int link = link_of(scope);
    int pair = block_index(scope, "lane");
    if (link < 0 || pair < 0 || pair >= links[link].pairs) {
        fail("no link source for %s", scope);
        plan_ok = false;
        return -1;
    }
    ++links[link].pairs_found;
    return link * 256 + pair;
}

extern "C" int word_nibble(int pair, long long at) {
    if (pair < 0)
        return 0;
    Link& link = links[pair / 256];
    return int((link.word_at(at) >> (4 * (pair % 256))) & 0xF);
}

extern "C" int line_lane(const char* scope) {
    load_plan();
    std::string name(scope);
    if (name.find("ring_transmitter") == std::string::npos)
        return -1;
    int lane = block_index(name, "g_pair");
    if (lane >= 0 && lane < 8)
        line.lanes_found |= 1 << lane;
    return lane;
}

extern "C" void line_nibble(int lane, int nibble, long long at) { line.nibble(lane, nibble, at); }

extern "C" void port_cycle(int port, int enable, int error, int data, long long at) {
    ports[port].cycle(enable, error, uint8_t(data), at);
}

extern "C" void tick_seen(long long at, int second, int block, int seated) {
    if (!seated)
        return;
    long ordinal = last_tick.ordinal + 1;
    last_tick = {at, uint32_t(second), uint32_t(block), ordinal};
    tick_ordinals[stamp_key(second, block)] = ordinal;
    while (tick_ordinals.size() > 64) {
        auto oldest = tick_ordinals.begin();
        for (auto it = tick_ordinals.begin(); it != tick_ordinals.end(); ++it)
            if (it->second < oldest->second)
                oldest = it;
        tick_ordinals.erase(oldest);
    }
    Second& counts = seconds[uint32_t(second)];
    ++counts.ticks;
    ++counts.subband_blocks;
}

extern "C" void fb_frame_accepted(int link, int second) { ++seconds[uint32_t(second)].fb_frames[link & 1]; }

extern "C" void beamlet_block(int second) { ++seconds[uint32_t(second)].beamlet_blocks; }

// A product carries the two low bits of its second, and lands in the second
// nearest at or before the latest tick.
extern "C" void product_issued(int bank, int tag, int valid) {
    uint32_t now = last_tick.second;
    uint32_t second = now - ((now - (uint32_t(tag) & 3u)) & 3u);
    Second& counts = seconds[second];
    ++counts.products[bank & 1];
    if (valid)
        ++counts.valid_products[bank & 1];
}

extern "C" void progress(long long at) {
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    std::printf("time %lld ps, wall %.0f s, %.1f us/s, tick (%u, %u), ring %ld frames %ld failed, "
                "ports %ld and %ld packets\n",
                at, wall, at / 1e6 / (wall > 0 ? wall : 1), last_tick.second, last_tick.block, line.seen, line.failed,
                ports[0].seen, ports[1].seen);
    std::fflush(stdout);
    write_results("results.json");
}

extern "C" int finish_checks(long long at) {
    line.finish();
    ports[0].finish();
    ports[1].finish();
    // Every primitive of the plan must have found its source or checker,
    // because a renamed instance would otherwise only starve the board.
    for (const Link& link : links)
        if (!link.clocked || link.pairs_found != link.pairs) {
            fail("link %s: word clock %s, %d of %d deserializers found", link.name.c_str(),
                 link.clocked ? "found" : "missing", link.pairs_found, link.pairs);
            plan_ok = false;
        }
    if (line.lanes_found != 0xFF) {
        fail("ring serializers found for lanes %02x only", line.lanes_found);
        plan_ok = false;
    }
    long late = 0;
    for (const Link& link : links)
        late += link.late;
    if (late > 0)
        fail("link sources sent %ld frames late", late);
    std::printf("group ring: %ld passed, %ld failed, %ld frames\n", line.passed, line.failed, line.seen);
    for (int p = 0; p < 2; ++p)
        std::printf("group port%d: %ld passed, %ld failed, %ld frames\n", p, ports[p].passed, ports[p].failed,
                    ports[p].seen);
    for (const Link& link : links)
        std::printf("source %s: %ld frames, %ld late\n", link.name.c_str(), link.sent, link.late);
    progress(at);
    int failed = int(line.failed + ports[0].failed + ports[1].failed + (late > 0) + !plan_ok);
    return failed;
}

extern "C" int checks_passed() { return int(line.passed + ports[0].passed + ports[1].passed); }
