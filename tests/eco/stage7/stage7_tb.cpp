// Stage 7 of the rounding ECO against the specification's formula

#include <cstdint>
#include <cstdio>
#include <memory>

#include "Vdpd_lane.h"
#include "Vdpd_lane___024root.h"
#include "verilated.h"

static const int64_t sum_limit = int64_t(1) << 23;
static const uint32_t sum_mask = (uint32_t(1) << 25) - 1;

static int64_t floor_divide(int64_t numerator, int64_t denominator) {
    int64_t quotient = numerator / denominator;
    if (numerator % denominator != 0 && numerator < 0) {
        quotient -= 1;
    }
    return quotient;
}

// o = min(max(floor((u + 2^12) / 2^13), -128), 127)
static int expected_code(int64_t sum) {
    int64_t code = floor_divide(sum + 4096, 8192);
    if (code < -128) {
        code = -128;
    }
    if (code > 127) {
        code = 127;
    }
    return int(code);
}

static int signed_code(uint8_t port) {
    return port > 127 ? int(port) - 256 : int(port);
}

struct Bench {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vdpd_lane> lane;
    uint64_t mismatches_i = 0;
    uint64_t mismatches_q = 0;

    Bench() : context(new VerilatedContext), lane(new Vdpd_lane(context.get())) {}

    // The stage 6 registers are written while the clock is low, so the
    // rising edge loads the port from them. The edge also reloads them from
    // the stage 6 adder, which is why every cycle writes them again.
    void cycle(int64_t sum_i, int64_t sum_q) {
        lane->rootp->dpd_lane__DOT__sum_i_6 = uint32_t(sum_i) & sum_mask;
        lane->rootp->dpd_lane__DOT__sum_q_6 = uint32_t(sum_q) & sum_mask;
        lane->clk = 1;
        lane->eval();
        lane->clk = 0;
        lane->eval();
    }

    void compare(const char *phase, int64_t sum_i, int64_t sum_q, int expected_i, int expected_q) {
        int port_i = signed_code(lane->port_i);
        int port_q = signed_code(lane->port_q);
        if (port_i == expected_i && port_q == expected_q) {
            return;
        }
        mismatches_i += port_i != expected_i;
        mismatches_q += port_q != expected_q;
        if (mismatches_i + mismatches_q <= 10) {
            std::printf("mismatch (%s): sum (%lld, %lld) gave port (%d, %d), expected (%d, %d)\n", phase,
                        (long long)sum_i, (long long)sum_q, port_i, port_q, expected_i, expected_q);
        }
    }
};

int main(int argc, char **argv) {
    Bench bench;
    bench.context->commandArgs(argc, argv);
    Vdpd_lane *lane = bench.lane.get();

    // Reset, then a steady valid stream of zero samples
    lane->clk = 0;
    lane->rst = 1;
    lane->in_valid = 0;
    lane->in_i = 0;
    lane->in_q = 0;
    lane->table_request = 0;
    lane->table_write = 0;
    lane->table_address = 0;
    lane->table_wdata = 0;
    lane->eval();
    for (int count = 0; count < 4; count++) {
        bench.cycle(0, 0);
    }
    lane->rst = 0;
    lane->in_valid = 1;
    for (int count = 0; count < 8; count++) {
        bench.cycle(0, 0);
    }
    if (!lane->rootp->dpd_lane__DOT__valid_6) {
        std::printf("STAGE7 FAIL: valid_6 is not set after eight valid samples\n");
        return 2;
    }

    // Every sum, I up and Q down
    uint64_t checked = 0;
    for (int64_t sum = -sum_limit; sum <= sum_limit; sum++) {
        int64_t sum_q = -sum;
        bench.cycle(sum, sum_q);
        bench.compare("valid", sum, sum_q, expected_code(sum), expected_code(sum_q));
        checked++;
    }

    // Valid low and reset high must both give zero
    static const int64_t samples[] = {sum_limit, -sum_limit, 4096, -4097, 1044480, -1052673};
    uint64_t zero_checks = 0;
    lane->in_valid = 0;
    for (int count = 0; count < 8; count++) {
        bench.cycle(0, 0);
    }
    if (lane->rootp->dpd_lane__DOT__valid_6) {
        std::printf("STAGE7 FAIL: valid_6 is still set eight cycles after the last valid sample\n");
        return 2;
    }
    for (int64_t sample : samples) {
        bench.cycle(sample, -sample);
        bench.compare("valid low", sample, -sample, 0, 0);
        zero_checks++;
    }

    // The first reset cycle still has valid_6 set, so only the reset term
    // clears the port there.
    lane->in_valid = 1;
    for (int count = 0; count < 8; count++) {
        bench.cycle(0, 0);
    }
    lane->rst = 1;
    for (int64_t sample : samples) {
        bench.cycle(sample, -sample);
        bench.compare("reset", sample, -sample, 0, 0);
        zero_checks++;
    }

    lane->final();
    uint64_t mismatches = bench.mismatches_i + bench.mismatches_q;
    std::printf("STAGE7 %s: %llu sums checked on each of I and Q, %llu zero checks, %llu mismatches (I %llu, Q %llu)\n",
                mismatches == 0 ? "PASS" : "FAIL", (unsigned long long)checked, (unsigned long long)zero_checks,
                (unsigned long long)mismatches, (unsigned long long)bench.mismatches_i,
                (unsigned long long)bench.mismatches_q);
    return mismatches == 0 ? 0 : 1;
}
