// Testbench entry point

#include <chrono>
#include <cinttypes>
#include <cstdio>
#include <memory>
#include <sstream>

#include "Vtb_top.h"
#include "bench.h"
#include "tests.h"
#include "verilated.h"

namespace {

int usage() {
    fprintf(stderr, "usage: Vtb_top --test NAME --cases DIR --tb-cases DIR [--steps N] [--seed N] [--stall N]\n"
                    "               [--latency-bound NS] [--rx-ppm PPM] [--offset N]\n"
                    "               [--bad KIND --expect-fail KIND[|KIND]]\n"
                    "       Vtb_top --list\n");
    return 2;
}

bool kind_expected(const std::string &list, const std::string &kind) {
    std::stringstream stream(list);
    std::string item;
    while (std::getline(stream, item, '|'))
        if (item == kind)
            return true;
    return false;
}

}  // namespace

int main(int argc, char **argv) {
    tb::Options options;
    for (int index = 1; index < argc; index++) {
        std::string name = argv[index];
        if (name.rfind("+verilator", 0) == 0)
            continue;
        if (name == "--list") {
            for (auto &entry : tb::test_table())
                printf("%s\n", entry.first.c_str());
            return 0;
        }
        if (index + 1 >= argc)
            return usage();
        std::string value = argv[++index];
        if (name == "--test")
            options.test = value;
        else if (name == "--cases")
            options.cases = value;
        else if (name == "--tb-cases")
            options.tb_cases = value;
        else if (name == "--steps")
            options.steps = std::stoull(value);
        else if (name == "--seed")
            options.seed = static_cast<uint32_t>(std::stoul(value));
        else if (name == "--stall")
            options.max_stall = std::stoi(value);
        else if (name == "--latency-bound")
            options.latency_bound_ns = std::stod(value);
        else if (name == "--rx-ppm")
            options.rx_ppm = std::stod(value);
        else if (name == "--offset")
            options.offset = std::stoi(value);
        else if (name == "--bad")
            options.bad = value;
        else if (name == "--expect-fail")
            options.expect_fail = value;
        else
            return usage();
    }
    if (options.test.empty() || options.cases.empty() || options.tb_cases.empty() ||
        !tb::test_table().count(options.test))
        return usage();
    if (!options.bad.empty() && !tb::bad_input_table().count(options.bad)) {
        fprintf(stderr, "unknown bad input '%s'\n", options.bad.c_str());
        return 2;
    }
    if (options.bad.empty() != options.expect_fail.empty()) {
        fprintf(stderr, "--bad and --expect-fail go together\n");
        return 2;
    }

    Verilated::commandArgs(argc, argv);
    std::string label = options.test + (options.bad.empty() ? "" : " with bad input " + options.bad);
    printf("%s: %" PRIu64 " steps, seed %u\n", label.c_str(), options.steps, options.seed);
    fflush(stdout);
    auto begin = std::chrono::steady_clock::now();
    auto seconds = [&] {
        return std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
    };

    std::string kind;
    std::string message;
    auto bench = std::make_unique<tb::Bench>(options);
    try {
        tb::test_table().at(options.test)(*bench);
    } catch (const tb::Failure &failure) {
        kind = failure.kind;
        message = failure.what();
    } catch (const std::exception &error) {
        kind = "crash";
        message = error.what();
    }
    printf("  %.1f us simulated\n", bench->now() / 1e6);
    bench->write_coverage(options.test + (options.bad.empty() ? "" : "-" + options.bad));
    bench.reset();

    if (options.expect_fail.empty()) {
        if (kind.empty()) {
            printf("PASS %s (%.1f s)\n", label.c_str(), seconds());
            return 0;
        }
        printf("FAIL %s [%s] %s (%.1f s)\n", label.c_str(), kind.c_str(), message.c_str(), seconds());
        return 1;
    }
    if (!kind.empty() && kind_expected(options.expect_fail, kind)) {
        printf("  caught as expected: [%s] %s\n", kind.c_str(), message.c_str());
        printf("PASS %s (%.1f s)\n", label.c_str(), seconds());
        return 0;
    }
    if (kind.empty())
        printf("FAIL %s: the bad input was not caught (%.1f s)\n", label.c_str(), seconds());
    else
        printf("FAIL %s: expected a [%s] failure, got [%s] %s (%.1f s)\n", label.c_str(),
               options.expect_fail.c_str(), kind.c_str(), message.c_str(), seconds());
    return 1;
}
