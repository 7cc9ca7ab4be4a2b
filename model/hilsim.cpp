// Command-line runner of the bit-exact model

#include "hil_model.h"

#include <algorithm>
#include <charconv>
#include <chrono>
#include <cstdio>
#include <cstring>
#include <exception>
#include <memory>
#include <stdexcept>
#include <string>

namespace {

constexpr uint32_t kCommit = 0x000010;
constexpr uint32_t kMachineSpeed = 0x580000;

struct Options {
    std::string image;
    std::string stimulus;
    std::string trace;
    uint64_t steps = 0;
    uint64_t every = 1;
    int inputs = 8;
    bool summary = false;
};

void usage()
{
    std::fprintf(stderr,
                 "usage: hilsim --image X.img --stim X.stim --steps N [--inputs 8|12]\n"
                 "              [--trace out.csv] [--every K] [--summary]\n");
}

bool parse_count(const char *text, uint64_t &value)
{
    const char *end = text + std::strlen(text);
    const auto result = std::from_chars(text, end, value);
    return result.ec == std::errc() && result.ptr == end;
}

bool parse_options(int argc, char **argv, Options &options)
{
    bool have_steps = false;
    for (int i = 1; i < argc; ++i) {
        const std::string name = argv[i];
        if (name == "--summary") {
            options.summary = true;
            continue;
        }
        if (i + 1 >= argc) {
            std::fprintf(stderr, "hilsim: %s needs a value\n", name.c_str());
            return false;
        }
        const char *value = argv[++i];
        uint64_t number = 0;
        if (name == "--image") {
            options.image = value;
        } else if (name == "--stim") {
            options.stimulus = value;
        } else if (name == "--trace") {
            options.trace = value;
        } else if (name == "--steps" && parse_count(value, number)) {
            options.steps = number;
            have_steps = true;
        } else if (name == "--every" && parse_count(value, number) && number > 0) {
            options.every = number;
        } else if (name == "--inputs" && parse_count(value, number) && (number == 8 || number == 12)) {
            options.inputs = int(number);
        } else {
            std::fprintf(stderr, "hilsim: bad option or value: %s %s\n", name.c_str(), value);
            return false;
        }
    }
    if (options.image.empty() || options.stimulus.empty() || !have_steps) {
        std::fprintf(stderr, "hilsim: --image, --stim and --steps are required\n");
        return false;
    }
    return true;
}

class Trace {
public:
    explicit Trace(const std::string &path) : file_(std::fopen(path.c_str(), "w"))
    {
        if (!file_)
            throw std::runtime_error(path + ": cannot write trace");

        std::string header = "step";
        for (const char *side : {"A", "B"}) {
            for (int s = 0; s < hil::kStates; ++s)
                header += std::string(",") + side + ".x" + std::to_string(s);
            for (int o = 0; o < hil::kOutputs; ++o)
                header += std::string(",") + side + ".y" + std::to_string(o);
        }
        for (int ch = 0; ch < hil::kChannels; ++ch)
            header += ",dac" + std::to_string(ch);
        header += ",A.passes,B.passes,A.converged,B.converged,speed\n";
        std::fputs(header.c_str(), file_);
    }

    ~Trace()
    {
        if (file_)
            std::fclose(file_);
    }

    void write(uint64_t step, const hil::StepResult &result, uint32_t speed)
    {
        char *cursor = line_;
        put(cursor, int64_t(step), false);
        for (const hil::PartitionResult &side : result.partition) {
            for (int32_t value : side.state)
                put(cursor, value);
            for (int32_t value : side.output)
                put(cursor, value);
        }
        for (uint16_t code : result.dac)
            put(cursor, code);
        for (const hil::PartitionResult &side : result.partition)
            put(cursor, side.passes);
        for (const hil::PartitionResult &side : result.partition)
            put(cursor, side.converged ? 1 : 0);
        put(cursor, int32_t(speed));
        *cursor++ = '\n';
        std::fwrite(line_, 1, size_t(cursor - line_), file_);
    }

    bool close()
    {
        const bool good = std::ferror(file_) == 0;
        const bool closed = std::fclose(file_) == 0;
        file_ = nullptr;
        return good && closed;
    }

private:
    static void put(char *&cursor, int64_t value, bool comma = true)
    {
        if (comma)
            *cursor++ = ',';
        cursor = std::to_chars(cursor, cursor + 24, value).ptr;
    }

    std::FILE *file_;
    char line_[2048];
};

struct Worst {
    int passes = 0;
    int first_cycle = 0;
    int cycle = 0;
    uint64_t unresolved = 0;
};

uint32_t read_register(const hil::Model &model, uint32_t address)
{
    uint32_t data = 0;
    if (model.read(address, data) != hil::kOk)
        throw std::runtime_error("register read refused at " + std::to_string(address));
    return data;
}

}  // namespace

int main(int argc, char **argv)
{
    Options options;
    if (!parse_options(argc, argv, options)) {
        usage();
        return 2;
    }

    try {
        const auto start = std::chrono::steady_clock::now();
        hil::Model model(options.inputs);
        const hil::Stimulus stimulus(options.stimulus);

        // Load the set into bank 1 and commit it, so the first frame carries
        // tag 1 and the first step swaps from the reset bank 0.
        model.load_image(options.image, 1);
        if (model.write(kCommit, 1) != hil::kOk || !model.commit_pending())
            throw std::runtime_error("initial commit of bank 1 refused");
        std::fprintf(stderr, "hilsim: %s loaded into bank 1, commit pending, schedule version %d\n",
                     options.image.c_str(), hil::kScheduleVersion);

        std::unique_ptr<Trace> trace;
        if (!options.trace.empty())
            trace = std::make_unique<Trace>(options.trace);
        std::array<Worst, 2> worst{};
        const uint64_t report = std::max<uint64_t>(options.steps / 10, 1);

        for (uint64_t k = 0; k < options.steps; ++k) {
            const hil::GateFrame frame = model.build_frame(stimulus.window(k), model.frame_bank());
            const hil::StepResult result = model.step(frame);

            for (int side = 0; side < 2; ++side) {
                const hil::PartitionResult &part = result.partition[side];
                worst[side].passes = std::max(worst[side].passes, part.passes);
                worst[side].first_cycle = std::max(worst[side].first_cycle, part.first_cycle);
                worst[side].cycle = std::max(worst[side].cycle, part.last_cycle);
                worst[side].unresolved += part.unresolved ? 1 : 0;
            }
            if (trace && k % options.every == 0)
                trace->write(k, result, read_register(model, kMachineSpeed));
            if ((k + 1) % report == 0)
                std::fprintf(stderr, "hilsim: step %llu of %llu\n", (unsigned long long)(k + 1),
                             (unsigned long long)options.steps);
        }

        if (trace && !trace->close())
            throw std::runtime_error(options.trace + ": trace write failed");
        if (options.steps > 0 && model.active_bank() != 1)
            throw std::runtime_error("the first frame did not activate bank 1");

        const double seconds =
            std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
        std::fprintf(stderr, "hilsim: %llu steps in %.2f s\n", (unsigned long long)options.steps, seconds);

        if (options.summary) {
            std::printf("steps %llu\n", (unsigned long long)model.step_count());
            std::printf("active_bank %d\n", model.active_bank());
            std::printf("tag_errors %llu\n", (unsigned long long)model.tag_error_count());
            std::printf("overruns %u\n", read_register(model, 0x000020));
            std::printf("missing_frames %u\n", read_register(model, 0x000024));
            std::printf("shoot_through_frames %u\n", read_register(model, 0x000028));
            std::printf("dac_clamped %u\n", read_register(model, 0x400100));
            const char *names[2] = {"A", "B"};
            for (int side = 0; side < 2; ++side) {
                const uint32_t base = 0x100000u * uint32_t(side + 1) + 0x80400;
                std::printf("%s.nonconv %u\n", names[side], read_register(model, base));
                std::printf("%s.saturated %u\n", names[side], read_register(model, base + 4));
                std::printf("%s.passes %u\n", names[side], read_register(model, base + 8));
                std::printf("%s.worst_passes %d\n", names[side], worst[side].passes);
                std::printf("%s.first_cycle %d\n", names[side], worst[side].first_cycle);
                std::printf("%s.worst_cycle %d\n", names[side], worst[side].cycle);
                std::printf("%s.unresolved %llu\n", names[side], (unsigned long long)worst[side].unresolved);
            }
        }
    } catch (const std::exception &error) {
        std::fprintf(stderr, "hilsim: %s\n", error.what());
        return 1;
    }
    return 0;
}
