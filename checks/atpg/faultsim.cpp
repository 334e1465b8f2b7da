// =============================================================================
// faultsim.cpp
// Parallel-pattern stuck-at fault simulation of one scan frame
// =============================================================================

#include <algorithm>
#include <atomic>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <random>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

namespace {

constexpr int WORDS = 4;
constexpr int BLOCK = 64 * WORDS;

struct Block {
    uint64_t word[WORDS];
};

enum Op { OP_AND, OP_OR, OP_XOR, OP_NOT, OP_ZERO, OP_ONE };

struct Step {
    int op, a, b;
};

struct Type {
    int inputs = 0;
    std::vector<Step> steps;
};

enum Frame { SHIFT, CAPTURE, RESET, FRAMES };

// Source classes: random bits each pattern, or a value that the frame sets
enum SourceClass { RANDOM, SCAN_EN, SCAN_MODE, RESET_N, PULSE, HELD_CLOCK, ZERO, ONE };

struct Fault {
    int net;        // stem fault on this net, or -1
    int gate;       // branch fault on this gate's input
    int pin;
    int value;
    int state = 0;  // 0 open, 1 chain test, 2 capture, 3 reset pattern
    long pattern = -1;
};

struct Design {
    int nets = 0;
    std::vector<int> type;            // per net, -1 for a source
    std::vector<int> source_class;
    std::vector<std::vector<int>> inputs;
    std::vector<std::vector<int>> fanout;
    std::vector<int> level;
    std::vector<int> order;           // gates in level order
    std::vector<Type> types;
    std::vector<char> observed[FRAMES];
    std::vector<int> random_sources;
    int levels = 0;
};

Design design;
std::vector<Fault> faults;

void fail(const std::string &message) {
    std::fprintf(stderr, "faultsim: %s\n", message.c_str());
    std::exit(2);
}

// -----------------------------------------------------------------------------
// Model
// -----------------------------------------------------------------------------
void read_model(const char *path) {
    std::ifstream in(path);
    if (!in) fail(std::string("cannot read ") + path);
    std::string line, word;
    while (std::getline(in, line)) {
        std::istringstream fields(line);
        fields >> word;
        if (word == "nets") {
            fields >> design.nets;
            design.type.assign(design.nets, -2);
            design.source_class.assign(design.nets, ZERO);
            design.inputs.assign(design.nets, {});
            design.fanout.assign(design.nets, {});
            for (auto &observed : design.observed) observed.assign(design.nets, 0);
        } else if (word == "type") {
            int id, inputs, steps;
            fields >> id >> inputs >> steps;
            if ((int)design.types.size() <= id) design.types.resize(id + 1);
            design.types[id].inputs = inputs;
            for (int i = 0; i < steps; ++i) {
                Step step;
                fields >> step.op >> step.a >> step.b;
                design.types[id].steps.push_back(step);
            }
        } else if (word == "source") {
            int net, source_class;
            fields >> net >> source_class;
            design.type[net] = -1;
            design.source_class[net] = source_class;
        } else if (word == "gate") {
            int net, type, count;
            fields >> net >> type >> count;
            design.type[net] = type;
            design.inputs[net].resize(count);
            for (int i = 0; i < count; ++i) fields >> design.inputs[net][i];
        } else if (word == "observe") {
            int frame, net;
            fields >> frame >> net;
            design.observed[frame][net] = 1;
        } else if (word == "fault") {
            Fault fault;
            fields >> fault.net >> fault.gate >> fault.pin >> fault.value;
            faults.push_back(fault);
        }
    }
    for (int net = 0; net < design.nets; ++net) {
        if (design.type[net] == -2) fail("net " + std::to_string(net) + " has no driver");
        if (design.type[net] >= 0) {
            if ((int)design.inputs[net].size() != design.types[design.type[net]].inputs)
                fail("net " + std::to_string(net) + ": input count differs from its type");
            for (int input : design.inputs[net]) design.fanout[input].push_back(net);
        } else if (design.source_class[net] == RANDOM) {
            design.random_sources.push_back(net);
        }
    }

    // Levels, which also reject a combinational loop
    design.level.assign(design.nets, -1);
    std::vector<int> waiting(design.nets, 0), ready;
    for (int net = 0; net < design.nets; ++net) {
        waiting[net] = design.type[net] >= 0 ? (int)design.inputs[net].size() : 0;
        if (waiting[net] == 0) ready.push_back(net);
    }
    for (size_t head = 0; head < ready.size(); ++head) {
        int net = ready[head];
        int level = 0;
        if (design.type[net] >= 0)
            for (int input : design.inputs[net]) level = std::max(level, design.level[input] + 1);
        design.level[net] = level;
        design.levels = std::max(design.levels, level + 1);
        if (design.type[net] >= 0) design.order.push_back(net);
        for (int next : design.fanout[net])
            if (--waiting[next] == 0) ready.push_back(next);
    }
    if ((int)ready.size() != design.nets) fail("combinational loop");
    std::stable_sort(design.order.begin(), design.order.end(),
                     [](int a, int b) { return design.level[a] < design.level[b]; });
}

// -----------------------------------------------------------------------------
// Evaluation
// -----------------------------------------------------------------------------
inline Block evaluate(int net, const Block *values, int forced_pin, const Block *forced) {
    const Type &type = design.types[design.type[net]];
    const std::vector<int> &inputs = design.inputs[net];
    Block registers[24];
    for (size_t i = 0; i < inputs.size(); ++i)
        registers[i] = (int)i == forced_pin ? *forced : values[inputs[i]];
    int next = (int)inputs.size();
    for (const Step &step : type.steps) {
        Block &out = registers[next++];
        const Block &a = registers[step.a];
        const Block &b = registers[step.b >= 0 ? step.b : 0];
        for (int w = 0; w < WORDS; ++w) {
            switch (step.op) {
            case OP_AND: out.word[w] = a.word[w] & b.word[w]; break;
            case OP_OR: out.word[w] = a.word[w] | b.word[w]; break;
            case OP_XOR: out.word[w] = a.word[w] ^ b.word[w]; break;
            case OP_NOT: out.word[w] = ~a.word[w]; break;
            case OP_ZERO: out.word[w] = 0; break;
            default: out.word[w] = ~0ull; break;
            }
        }
    }
    return registers[next - 1];
}

inline bool equal(const Block &a, const Block &b) {
    for (int w = 0; w < WORDS; ++w)
        if (a.word[w] != b.word[w]) return false;
    return true;
}

Block constant(int value) {
    Block block;
    for (int w = 0; w < WORDS; ++w) block.word[w] = value ? ~0ull : 0;
    return block;
}

int frame_value(int source_class, Frame frame) {
    switch (source_class) {
    case SCAN_EN: return frame == SHIFT;
    case SCAN_MODE: return 1;
    case RESET_N: return frame != RESET;
    case PULSE: return frame != RESET;
    case ONE: return 1;
    default: return 0;
    }
}

void good_values(std::vector<Block> &values, Frame frame, const std::vector<Block> &random) {
    for (int net = 0; net < design.nets; ++net)
        if (design.type[net] < 0) values[net] = constant(frame_value(design.source_class[net], frame));
    for (size_t i = 0; i < design.random_sources.size(); ++i) values[design.random_sources[i]] = random[i];
    for (int net : design.order) values[net] = evaluate(net, values.data(), -1, nullptr);
}

// One fault in one block: returns the first pattern bit that shows it, or -1
struct Scratch {
    std::vector<Block> faulty;
    std::vector<int> stamp;
    std::vector<std::vector<int>> bucket;
    int mark = 0;
    explicit Scratch(int nets) : faulty(nets), stamp(nets, 0), bucket(design.levels + 1) {}
};

int simulate_fault(const Fault &fault, const std::vector<Block> &good, Frame frame, Scratch &scratch) {
    const std::vector<char> &observed = design.observed[frame];
    ++scratch.mark;
    int first_level = design.levels, last_level = -1;
    Block difference = constant(0);
    bool seen = false;

    auto set = [&](int net, const Block &value) {
        scratch.faulty[net] = value;
        scratch.stamp[net] = scratch.mark;
        if (observed[net]) {
            for (int w = 0; w < WORDS; ++w) difference.word[w] |= value.word[w] ^ good[net].word[w];
            seen = true;
        }
        for (int next : design.fanout[net]) {
            int level = design.level[next];
            if (scratch.stamp[next] == -scratch.mark) continue;
            scratch.stamp[next] = -scratch.mark;
            scratch.bucket[level].push_back(next);
            first_level = std::min(first_level, level);
            last_level = std::max(last_level, level);
        }
    };

    Block stuck = constant(fault.value);
    if (fault.net >= 0) {
        if (equal(stuck, good[fault.net])) return -1;
        set(fault.net, stuck);
    } else {
        Block value = evaluate(fault.gate, good.data(), fault.pin, &stuck);
        if (equal(value, good[fault.gate])) return -1;
        set(fault.gate, value);
    }

    // Inputs read their faulty value where this fault has set one
    std::vector<Block> local(24);
    for (int level = first_level; level <= last_level && level <= design.levels; ++level) {
        std::vector<int> &nets = scratch.bucket[level];
        for (size_t k = 0; k < nets.size(); ++k) {
            int net = nets[k];
            const std::vector<int> &inputs = design.inputs[net];
            if (fault.net == net) continue;
            bool any = false;
            for (int input : inputs)
                if (scratch.stamp[input] == scratch.mark) { any = true; break; }
            if (!any) continue;
            const Type &type = design.types[design.type[net]];
            Block registers[24];
            for (size_t i = 0; i < inputs.size(); ++i) {
                int input = inputs[i];
                registers[i] = scratch.stamp[input] == scratch.mark ? scratch.faulty[input] : good[input];
            }
            if (fault.net < 0 && fault.gate == net) registers[fault.pin] = stuck;
            int next = (int)inputs.size();
            for (const Step &step : type.steps) {
                Block &out = registers[next++];
                const Block &a = registers[step.a];
                const Block &b = registers[step.b >= 0 ? step.b : 0];
                for (int w = 0; w < WORDS; ++w) {
                    switch (step.op) {
                    case OP_AND: out.word[w] = a.word[w] & b.word[w]; break;
                    case OP_OR: out.word[w] = a.word[w] | b.word[w]; break;
                    case OP_XOR: out.word[w] = a.word[w] ^ b.word[w]; break;
                    case OP_NOT: out.word[w] = ~a.word[w]; break;
                    case OP_ZERO: out.word[w] = 0; break;
                    default: out.word[w] = ~0ull; break;
                    }
                }
            }
            const Block &value = registers[next - 1];
            if (!equal(value, good[net])) set(net, value);
            last_level = std::max(last_level, level);
        }
        nets.clear();
    }
    for (int level = last_level + 1; level <= design.levels; ++level) scratch.bucket[level].clear();
    if (!seen) return -1;
    for (int w = 0; w < WORDS; ++w)
        if (difference.word[w]) return w * 64 + __builtin_ctzll(difference.word[w]);
    return -1;
}

// Simulates one block against every open fault, in threads; returns the
// faults it detects, each with its first detecting bit as pattern
int threads = 4;

std::vector<int> run_block(const std::vector<Block> &random, Frame frame, int state) {
    std::vector<Block> good(design.nets);
    good_values(good, frame, random);
    std::vector<int> open;
    for (size_t i = 0; i < faults.size(); ++i)
        if (faults[i].state == 0) open.push_back((int)i);
    std::atomic<size_t> next(0);
    std::vector<std::thread> pool;
    std::vector<int> first(open.size(), -1);
    for (int t = 0; t < threads; ++t) {
        pool.emplace_back([&]() {
            Scratch scratch(design.nets);
            for (;;) {
                size_t k = next.fetch_add(64);
                if (k >= open.size()) break;
                for (size_t j = k; j < std::min(open.size(), k + 64); ++j)
                    first[j] = simulate_fault(faults[open[j]], good, frame, scratch);
            }
        });
    }
    for (auto &thread : pool) thread.join();
    std::vector<int> found;
    for (size_t j = 0; j < open.size(); ++j) {
        if (first[j] < 0) continue;
        faults[open[j]].state = state;
        faults[open[j]].pattern = first[j];
        found.push_back(open[j]);
    }
    return found;
}

std::vector<Block> random_block(std::mt19937_64 &generator) {
    std::vector<Block> random(design.random_sources.size());
    for (auto &block : random)
        for (int w = 0; w < WORDS; ++w) block.word[w] = generator();
    return random;
}

long open_count() {
    long count = 0;
    for (const Fault &fault : faults) count += fault.state == 0;
    return count;
}

// Writes the patterns of a block that first detect a fault, one line each:
// kind, then the random sources' bits in model order. Each fault's pattern
// becomes its line number in the file.
void keep_patterns(FILE *out, const std::vector<Block> &random, std::vector<int> &detected, int count,
                   const char *kind, long &written) {
    std::vector<long> number(BLOCK, -1);
    for (int index : detected) {
        int bit = (int)faults[index].pattern;
        if (bit >= count) fail("a pattern past the block's own detected a fault");
        number[bit] = 0;
    }
    for (int bit = 0; bit < BLOCK; ++bit) {
        if (number[bit] < 0) continue;
        number[bit] = written++;
        std::string line(kind);
        line += ' ';
        for (const Block &block : random) line += (block.word[bit / 64] >> (bit % 64)) & 1 ? '1' : '0';
        std::fprintf(out, "%s\n", line.c_str());
    }
    for (int index : detected) faults[index].pattern = number[faults[index].pattern];
}

// Reads up to one block of patterns of one kind; the bits past the last
// pattern repeat it, so they detect nothing that it does not
std::vector<Block> read_block(std::ifstream &in, std::string &kind, int &count) {
    std::vector<Block> random(design.random_sources.size(), constant(0));
    std::string bits;
    count = 0;
    std::string last;
    while (count < BLOCK) {
        std::streampos position = in.tellg();
        std::string next_kind;
        if (!(in >> next_kind >> bits)) break;
        if (count > 0 && next_kind != kind) {
            in.seekg(position);
            break;
        }
        kind = next_kind;
        if (bits.size() != random.size()) fail("pattern width differs from the model");
        for (size_t i = 0; i < bits.size(); ++i)
            if (bits[i] == '1') random[i].word[count / 64] |= 1ull << (count % 64);
        last = bits;
        ++count;
    }
    for (int bit = count; bit < BLOCK && count > 0; ++bit)
        for (size_t i = 0; i < last.size(); ++i)
            if (last[i] == '1') random[i].word[bit / 64] |= 1ull << (bit % 64);
    return random;
}

}  // namespace

// -----------------------------------------------------------------------------
// Commands, one a line on stdin
// -----------------------------------------------------------------------------
// chain BLOCKS SEED                 chain test frames
// random BLOCKS SEED STALL RESETS OUT   capture frames until STALL blocks find
//                                   nothing; every RESETS-th block applies rst_n
// patterns FILE BASE OUT            given patterns, those used written to OUT,
//                                   numbered from BASE
// status FILE                       state and pattern of every fault
int main(int argc, char **argv) {
    if (argc < 2) fail("usage: faultsim MODEL [THREADS]");
    if (argc > 2) threads = std::max(1, std::atoi(argv[2]));
    read_model(argv[1]);
    std::printf("model nets %d gates %zu levels %d random sources %zu faults %zu\n", design.nets,
                design.order.size(), design.levels, design.random_sources.size(), faults.size());
    std::fflush(stdout);

    std::string line;
    while (std::getline(std::cin, line)) {
        std::istringstream fields(line);
        std::string command;
        fields >> command;
        if (command == "chain") {
            long blocks, seed;
            fields >> blocks >> seed;
            std::mt19937_64 generator(seed);
            long found = 0;
            for (long b = 0; b < blocks; ++b) found += run_block(random_block(generator), SHIFT, 1).size();
            std::printf("chain detected %ld open %ld\n", found, open_count());
        } else if (command == "random") {
            long blocks, seed, stall, resets;
            std::string out_path;
            fields >> blocks >> seed >> stall >> resets >> out_path;
            std::mt19937_64 generator(seed);
            FILE *out = std::fopen(out_path.c_str(), "w");
            if (!out) fail("cannot write " + out_path);
            long quiet = 0, written = 0, found = 0, block = 0;
            for (; block < blocks && quiet < stall; ++block) {
                bool reset = resets > 0 && block % resets == resets - 1;
                std::vector<Block> random = random_block(generator);
                std::vector<int> detected = run_block(random, reset ? RESET : CAPTURE, reset ? 3 : 2);
                keep_patterns(out, random, detected, BLOCK, reset ? "reset" : "capture", written);
                found += detected.size();
                quiet = detected.empty() ? quiet + 1 : 0;
            }
            std::fclose(out);
            std::printf("random blocks %ld patterns %ld detected %ld open %ld\n", block, written, found,
                        open_count());
        } else if (command == "patterns") {
            std::string in_path, out_path;
            long base;
            fields >> in_path >> base >> out_path;
            std::ifstream in(in_path);
            if (!in) fail("cannot read " + in_path);
            FILE *out = std::fopen(out_path.c_str(), "w");
            if (!out) fail("cannot write " + out_path);
            long written = base, found = 0;
            std::string kind;
            for (;;) {
                int count = 0;
                std::vector<Block> random = read_block(in, kind, count);
                if (!count) break;
                bool reset = kind == "reset";
                std::vector<int> detected = run_block(random, reset ? RESET : CAPTURE, reset ? 3 : 2);
                keep_patterns(out, random, detected, count, kind.c_str(), written);
                found += detected.size();
            }
            std::fclose(out);
            std::printf("patterns written %ld detected %ld open %ld\n", written - base, found, open_count());
        } else if (command == "status") {
            std::string out_path;
            fields >> out_path;
            FILE *out = std::fopen(out_path.c_str(), "w");
            if (!out) fail("cannot write " + out_path);
            for (const Fault &fault : faults) std::fprintf(out, "%d %ld\n", fault.state, fault.pattern);
            std::fclose(out);
            std::printf("status written\n");
        } else if (!command.empty()) {
            fail("unknown command " + command);
        }
        std::fflush(stdout);
    }
    return 0;
}
