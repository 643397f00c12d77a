// Unit test of the FMA lane and the assist against the lane reference model and the host's arithmetic
#include "Vlane_bench.h"
#include "verilated.h"

#include <cfenv>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <array>
#include <cstring>
#include <deque>
#include <string>
#include <vector>

extern "C" {
#include "vfpu_ref.h"
}

namespace {

struct Random {
    uint64_t state;
    uint64_t next()
    {
        state += 0x9E3779B97F4A7C15ull;
        uint64_t z = state;
        z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
        z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
        return z ^ (z >> 31);
    }
    uint32_t below(uint32_t n) { return (uint32_t)(next() % n); }
    uint32_t bits() { return (uint32_t)next(); }
};

float as_float(uint32_t bits)
{
    float value;
    memcpy(&value, &bits, 4);
    return value;
}

uint32_t as_bits(float value)
{
    uint32_t bits;
    memcpy(&bits, &value, 4);
    return bits;
}

bool is_nan(uint32_t x) { return (x & 0x7F800000u) == 0x7F800000u && (x & 0x7FFFFFu); }
bool is_inf(uint32_t x) { return (x & 0x7FFFFFFFu) == 0x7F800000u; }
bool is_subnormal(uint32_t x) { return (x & 0x7F800000u) == 0 && (x & 0x7FFFFFu); }
bool is_zero_ftz(uint32_t x, int ftz) { return (x & 0x7FFFFFFFu) == 0 || (ftz && is_subnormal(x)); }

uint32_t make(uint32_t sign, uint32_t exponent, uint32_t fraction)
{
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF);
}

const uint32_t special_values[] = {
    0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF, 0x00400000, 0x00000002,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x7F7FFFFE,
    0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7FC00001, 0x7F800001, 0xFF800001, 0x7FBFFFFF,
    0x3F800000, 0xBF800000, 0x3F000000, 0x40000000, 0x3F7FFFFF, 0x33800000, 0x34000000, 0x4B000000,
};

uint32_t any_value(Random &random)
{
    switch (random.below(16)) {
    case 0:
    case 1:
        return random.bits();
    case 2:
    case 3:
        return special_values[random.below(sizeof special_values / 4)];
    case 4:
        return make(random.below(2), 0, random.bits() | (random.below(4) == 0 ? 0 : 1));
    case 5:
        return make(random.below(2), 0, random.bits() >> random.below(23));
    case 6:
        return make(random.below(2), 1 + random.below(4), random.bits());
    case 7:
        return make(random.below(2), 250 + random.below(5), random.bits());
    case 8:
        return make(random.below(2), 117 + random.below(20), random.bits() & (0x7FFFFFu << random.below(23)));
    default:
        return make(random.below(2), 1 + random.below(254), random.bits());
    }
}

uint32_t normal_value(Random &random, int exponent)
{
    if (exponent < 1)
        exponent = 1;
    if (exponent > 254)
        exponent = 254;
    return make(random.below(2), exponent, random.bits() & (random.below(3) == 0 ? (0x7FFFFFu << random.below(23)) : 0x7FFFFFu));
}

uint32_t perturb(Random &random, uint32_t x)
{
    int step = (int)random.below(7) - 3;
    if (random.below(8) == 0)
        step *= (int)random.below(1000);
    return (uint32_t)((int64_t)x + step);
}

// operands for the arithmetic ops, many of them near tininess, overflow, ties or cancellation
void arith_operands(Random &random, int opcode, int rm, uint32_t &a, uint32_t &b, uint32_t &c)
{
    a = any_value(random);
    b = any_value(random);
    c = any_value(random);
    int pattern = random.below(12);
    bool multiply = opcode <= 3 || opcode == 6;
    if (pattern <= 2) {
        // product near 2^-126 or the subnormal range
        int ea = 1 + random.below(254);
        a = normal_value(random, ea);
        b = normal_value(random, 127 - ea + (int)random.below(60) - 45 + 127 - 126);
        if (random.below(4) == 0)
            b = make(random.below(2), 0, random.bits());
        if (opcode == 4 || opcode == 5)
            b = normal_value(random, 1 + random.below(8));
    } else if (pattern <= 5) {
        // cancellation: c close to -(a * b), or b close to -a
        if (multiply) {
            fesetround(FE_TONEAREST);
            float product = as_float(a) * as_float(b);
            uint32_t target = as_bits(product);
            if (opcode == 0 || opcode == 3)
                target ^= 0x80000000u;
            c = perturb(random, target);
            if (random.below(3) == 0)
                c = as_bits(std::fma(as_float(a), as_float(b), 0.0f)) ^ ((opcode == 0 || opcode == 3) ? 0x80000000u : 0);
        } else {
            b = perturb(random, a ^ (opcode == 4 ? 0x80000000u : 0));
        }
    } else if (pattern == 6) {
        // ties: an addend of half an ulp of the product or of a
        uint32_t base = normal_value(random, 1 + random.below(254));
        int exponent = (int)((base >> 23) & 0xFF) - 24;
        uint32_t half = exponent >= 1 ? make(random.below(2), exponent, 0) : make(random.below(2), 0, 1u << (exponent + 22 > 0 ? exponent + 22 : 0));
        if (multiply) {
            a = base;
            b = 0x3F800000u | (random.below(2) << 31);
            c = half;
        } else {
            a = base;
            b = half;
        }
    } else if (pattern == 7) {
        // near overflow
        a = normal_value(random, 200 + random.below(55));
        b = normal_value(random, 100 + random.below(60));
        c = normal_value(random, 250 + random.below(5));
    } else if (pattern == 8) {
        // subnormal operands with normal results
        a = make(random.below(2), 0, random.bits() >> random.below(23));
        b = normal_value(random, 140 + random.below(114));
        if (random.below(2))
            std::swap(a, b);
    }
    (void)rm;
}

// operands for compares
void compare_operands(Random &random, uint32_t &a, uint32_t &b)
{
    a = any_value(random);
    switch (random.below(6)) {
    case 0:
        b = a;
        break;
    case 1:
        b = a ^ 0x80000000u;
        break;
    case 2:
        b = perturb(random, a);
        break;
    default:
        b = any_value(random);
        break;
    }
}

uint32_t to_int_operand(Random &random)
{
    switch (random.below(6)) {
    case 0:
        return any_value(random);
    case 1:
        return make(random.below(2), 150 + random.below(10), random.bits());
    case 2: {
        // halves
        float value = (float)(random.below(1u << (1 + random.below(22)))) + 0.5f;
        return as_bits(value) | (random.below(2) << 31);
    }
    case 3:
        return perturb(random, make(random.below(2), 158, 0));
    default:
        return make(random.below(2), 100 + random.below(60), random.bits());
    }
}

uint32_t to_float_operand(Random &random)
{
    switch (random.below(5)) {
    case 0:
        return random.bits() >> random.below(32);
    case 1:
        return 0u - (random.bits() >> random.below(32));
    case 2:
        return perturb(random, 0x80000000u);
    case 3:
        return perturb(random, 1u << random.below(32));
    default:
        return random.bits();
    }
}

// host arithmetic for FMA-class ops in rm 0..3, with the specification's NaN and flush rules
bool host_reference(int opcode, uint32_t a_bits, uint32_t b_bits, uint32_t c_bits, int rm, int ftz, uint32_t &result, uint32_t &flags)
{
    static const int modes[4] = {FE_TONEAREST, FE_TOWARDZERO, FE_DOWNWARD, FE_UPWARD};
    if (opcode > 6 || rm > 3)
        return false;
    auto flush = [&](uint32_t x) { return (ftz && is_subnormal(x)) ? (x & 0x80000000u) : x; };
    volatile float a = as_float(flush(a_bits));
    volatile float b = as_float(flush(b_bits));
    volatile float c = as_float(flush(c_bits));
    volatile float r = 0;
    volatile double exact_rtz = 0;
    bool invalid_product = false;
    fesetround(modes[rm]);
    feclearexcept(FE_ALL_EXCEPT);
    switch (opcode) {
    case 0: r = std::fma((float)a, (float)b, (float)c); break;
    case 1: r = std::fma((float)a, (float)b, -(float)c); break;
    case 2: r = std::fma(-(float)a, (float)b, (float)c); break;
    case 3: r = std::fma(-(float)a, (float)b, -(float)c); break;
    case 4: r = a + b; break;
    case 5: r = a - b; break;
    case 6: r = a * b; break;
    }
    int raised = fetestexcept(FE_ALL_EXCEPT);
    fesetround(FE_TOWARDZERO);
    double da = a, db = b, dc = c;
    switch (opcode) {
    case 0: exact_rtz = std::fma(da, db, dc); break;
    case 1: exact_rtz = std::fma(da, db, -dc); break;
    case 2: exact_rtz = std::fma(-da, db, dc); break;
    case 3: exact_rtz = std::fma(-da, db, -dc); break;
    case 4: exact_rtz = da + db; break;
    case 5: exact_rtz = da - db; break;
    case 6: exact_rtz = da * db; break;
    }
    fesetround(FE_TONEAREST);
    if (opcode <= 3 || opcode == 6) {
        uint32_t fa = as_bits(a), fb = as_bits(b);
        invalid_product = (is_inf(fa) && (fb & 0x7FFFFFFFu) == 0) || (is_inf(fb) && (fa & 0x7FFFFFFFu) == 0);
    }
    result = as_bits(r);
    flags = 0;
    if (raised & FE_INVALID)
        flags |= VFPU_NV;
    if (raised & FE_OVERFLOW)
        flags |= VFPU_OF;
    if (raised & FE_UNDERFLOW)
        flags |= VFPU_UF;
    if (raised & FE_INEXACT)
        flags |= VFPU_NX;
    if (invalid_product)
        flags |= VFPU_NV;
    if (is_nan(result)) {
        result = VFPU_DEFAULT_NAN;
        flags &= VFPU_NV;
    } else if (ftz && exact_rtz != 0 && std::fabs(exact_rtz) < 0x1p-126) {
        result = exact_rtz < 0 ? 0x80000000u : 0;
        flags = VFPU_UF | VFPU_NX;
    }
    return true;
}

struct Op {
    bool valid;
    int opcode;
    int rm;
    int ftz;
    int enable;
    uint32_t a, b, c;
    uint32_t expected;
    uint32_t expected_flags;
    bool may_assist;
    bool needs_assist;
    bool e3_assist;
    uint64_t number;
};

const char *op_names[16] = {"FMADD", "FMSUB", "FNMSUB", "FNMADD", "FADD", "FSUB", "FMUL", "FCMPEQ",
                            "FCMPLT", "FCMPLE", "FCVTWS", "FCVTSW", "LOAD", "STORE", "RSVD14", "RSVD15"};

struct Tally {
    uint64_t passed[16][8][2];
    uint64_t host_checked;
    uint64_t assisted;
    uint64_t assisted_needed;
    uint64_t failures;
};

Tally tally;

void report_failure(const Op &op, const char *what, uint32_t result, uint32_t flags)
{
    tally.failures++;
    if (tally.failures <= 40)
        printf("MISMATCH %s op=%s rm=%d ftz=%d a=%08x b=%08x c=%08x got=%08x/%02x expected=%08x/%02x (#%llu)\n", what,
               op_names[op.opcode], op.rm, op.ftz, op.a, op.b, op.c, result, flags, op.expected, op.expected_flags,
               (unsigned long long)op.number);
}

Op make_op(Random &random, int opcode, int rm, int ftz, uint64_t number)
{
    Op op = {};
    op.valid = true;
    op.opcode = opcode;
    op.rm = rm;
    op.ftz = ftz;
    op.enable = random.below(32) != 0;
    op.number = number;
    if (opcode <= 6)
        arith_operands(random, opcode, rm, op.a, op.b, op.c);
    else if (opcode <= 9)
        compare_operands(random, op.a, op.b);
    else if (opcode == 10)
        op.a = to_int_operand(random);
    else if (opcode == 11)
        op.a = to_float_operand(random);
    else
        op.a = random.bits();
    if (opcode > 3)
        op.c = random.bits();
    if (opcode >= 10)
        op.b = random.bits();

    uint32_t flags = 0;
    uint32_t value = vfpu_ref_lane(opcode, op.a, op.b, op.c, rm, ftz, 0, &flags);
    if (!op.enable) {
        value = 0;
        flags = 0;
    }
    op.expected = value;
    op.expected_flags = flags;

    uint32_t host_value, host_flags;
    if (op.enable && host_reference(opcode, op.a, op.b, op.c, rm, ftz, host_value, host_flags)) {
        tally.host_checked++;
        if (host_value != value || host_flags != flags) {
            tally.failures++;
            if (tally.failures <= 40)
                printf("MODEL/HOST op=%s rm=%d ftz=%d a=%08x b=%08x c=%08x model=%08x/%02x host=%08x/%02x\n", op_names[opcode], rm,
                       ftz, op.a, op.b, op.c, value, flags, host_value, host_flags);
        }
    }

    // an arithmetic op may go to the assist only with ftz off; it must when its result is tiny
    op.may_assist = op.enable && opcode <= 6 && !ftz;
    bool tiny_result = (value & 0x7F800000u) == 0 && (flags & (VFPU_UF | VFPU_NX));
    op.needs_assist = op.may_assist && (tiny_result || is_subnormal(value));
    return op;
}

}  // namespace

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    uint64_t per_case = argc > 1 ? strtoull(argv[1], nullptr, 10) : 20000;
    uint64_t seed = argc > 2 ? strtoull(argv[2], nullptr, 10) : 1;
    Random random = {seed};
    memset(&tally, 0, sizeof tally);

    Vlane_bench *bench = new Vlane_bench;
    bench->clk = 0;
    bench->rst_n = 0;
    bench->scan_en = 0;
    bench->hold = 0;
    bench->e1_valid = 0;
    bench->assist_start = 0;
    bench->eval();

    // the intermediate in 32-bit words, lowest first
    typedef std::array<uint32_t, sizeof(Vlane_bench::w_inter) / sizeof(uint32_t)> Inter;
    const uint64_t assist_latency = 5;

    Op pipe[5] = {};
    std::deque<std::pair<Inter, Op>> assist_queue;
    std::deque<Op> assist_running;
    uint64_t assist_started = 0;
    uint64_t w_seen = 0;
    uint64_t cycles = 0;
    uint64_t number = 0;
    uint64_t assist_results = 0;
    uint64_t assist_pushed = 0;
    bool w_fresh = false;

    auto clock_edge = [&]() {
        bench->clk = 1;
        bench->eval();
        bench->clk = 0;
        bench->eval();
        cycles++;
    };

    // the reset is held for a few cycles, then the assist must be idle
    for (int i = 0; i < 3; i++)
        clock_edge();
    bench->rst_n = 1;
    if (bench->assist_busy || bench->assist_done) {
        printf("MISMATCH assist not idle after reset\n");
        tally.failures++;
    }

    // every opcode, mode and ftz setting, in shuffled order inside each block
    std::vector<int> schedule;
    for (int opcode = 0; opcode < 16; opcode++)
        for (int rm = 0; rm < 8; rm++)
            for (int ftz = 0; ftz < 2; ftz++)
                schedule.push_back(opcode * 16 + rm * 2 + ftz);

    uint64_t total_ops = 0;
    for (int entry : schedule) {
        int opcode = entry >> 4;
        int rm = (entry >> 1) & 7;
        int count = (int)per_case;
        if (rm > 4)
            count /= 8;
        if (opcode >= 12)
            count /= 16;
        total_ops += count;
    }

    uint64_t issued = 0;
    size_t block = 0;
    int block_left = 0;
    int opcode = 0, rm = 0, ftz = 0;
    while (true) {
        // choose what enters E1
        bool hold = random.below(23) == 0;
        bench->hold = hold;
        if (!hold) {
            if (block_left == 0) {
                while (block < schedule.size()) {
                    int entry = schedule[block++];
                    opcode = entry >> 4;
                    rm = (entry >> 1) & 7;
                    ftz = entry & 1;
                    block_left = (int)per_case;
                    if (rm > 4)
                        block_left /= 8;
                    if (opcode >= 12)
                        block_left /= 16;
                    if (block_left > 0)
                        break;
                }
            }
            Op op = {};
            if (block_left > 0 && random.below(19) != 0) {
                op = make_op(random, opcode, rm, ftz, number++);
                block_left--;
                issued++;
            }
            bench->e1_valid = op.valid;
            bench->e1_opcode = op.valid ? op.opcode : random.below(16);
            bench->e1_rm = op.valid ? op.rm : random.below(8);
            bench->e1_ftz = op.valid ? op.ftz : random.below(2);
            bench->e1_enable = op.valid ? op.enable : random.below(2);
            bench->e1_a = op.valid ? op.a : random.bits();
            bench->e1_b = op.valid ? op.b : random.bits();
            bench->e1_c = op.valid ? op.c : random.bits();
            pipe[0] = op;
        }

        // the assist takes the oldest waiting intermediate
        bool start = !bench->assist_busy && !assist_queue.empty();
        bench->assist_start = start;
        if (start) {
            for (size_t i = 0; i < assist_queue.front().first.size(); i++)
                bench->assist_inter[i] = assist_queue.front().first[i];
            assist_running.push_back(assist_queue.front().second);
            assist_queue.pop_front();
            assist_started = cycles;
        } else if (random.below(2)) {
            bench->assist_start = !bench->assist_busy ? 0 : random.below(2);
        }
        bench->eval();

        // E3 assist flag against the op in E3
        bool e3_expected_valid = pipe[2].valid;
        if (bench->e3_assist && !(e3_expected_valid && pipe[2].may_assist)) {
            printf("MISMATCH e3_assist raised for op #%llu (%s)\n", (unsigned long long)pipe[2].number,
                   pipe[2].valid ? op_names[pipe[2].opcode] : "bubble");
            tally.failures++;
        }
        pipe[2].e3_assist = bench->e3_assist;

        // W outputs of a newly arrived op
        if (w_fresh && pipe[4].valid) {
            const Op &op = pipe[4];
            w_seen++;
            if (bench->w_assist != op.e3_assist) {
                printf("MISMATCH w_assist differs from e3_assist for op #%llu\n", (unsigned long long)op.number);
                tally.failures++;
            }
            if (bench->w_assist) {
                if (!op.may_assist) {
                    report_failure(op, "w_assist", bench->w_result, bench->w_flags);
                } else {
                    Inter inter;
                    for (size_t i = 0; i < inter.size(); i++)
                        inter[i] = bench->w_inter[i];
                    assist_queue.push_back({inter, op});
                    assist_pushed++;
                    tally.assisted++;
                    if (op.needs_assist)
                        tally.assisted_needed++;
                }
            } else if (op.needs_assist) {
                report_failure(op, "needs assist", bench->w_result, bench->w_flags);
            } else if (bench->w_result != op.expected || bench->w_flags != op.expected_flags) {
                report_failure(op, "lane", bench->w_result, bench->w_flags);
            } else {
                tally.passed[op.opcode][op.rm][op.ftz]++;
            }
        }

        // busy from the cycle after the start until done, done exactly once
        bool assist_expected_busy = !assist_running.empty() && cycles > assist_started && cycles <= assist_started + assist_latency;
        bool assist_expected_done = !assist_running.empty() && cycles == assist_started + assist_latency;
        if (bench->assist_busy != assist_expected_busy || bench->assist_done != assist_expected_done) {
            printf("MISMATCH assist busy/done %d/%d in cycle %llu, started in %llu\n", bench->assist_busy, bench->assist_done,
                   (unsigned long long)cycles, (unsigned long long)assist_started);
            tally.failures++;
        }

        // assist results
        if (bench->assist_done) {
            if (assist_running.empty()) {
                printf("MISMATCH assist done with nothing running\n");
                tally.failures++;
            } else {
                Op op = assist_running.front();
                assist_running.pop_front();
                assist_results++;
                if (bench->assist_result != op.expected || bench->assist_flags != op.expected_flags)
                    report_failure(op, "assist", bench->assist_result, bench->assist_flags);
                else
                    tally.passed[op.opcode][op.rm][op.ftz]++;
            }
        }

        clock_edge();
        w_fresh = !hold;
        if (!hold) {
            for (int i = 4; i > 0; i--)
                pipe[i] = pipe[i - 1];
        }

        if (block >= schedule.size() && block_left == 0 && !pipe[1].valid && !pipe[2].valid && !pipe[3].valid &&
            !pipe[4].valid && assist_queue.empty() && assist_running.empty())
            break;
        if (block >= schedule.size() && block_left == 0)
            pipe[0] = Op{};
    }

    // totals per op, mode and ftz
    uint64_t passed_total = 0;
    printf("%-7s", "op");
    for (int r = 0; r < 8; r++)
        printf("  rm%d/ftz0   rm%d/ftz1", r, r);
    printf("\n");
    for (int o = 0; o < 16; o++) {
        printf("%-7s", op_names[o]);
        for (int r = 0; r < 8; r++)
            for (int f = 0; f < 2; f++) {
                printf(" %9llu", (unsigned long long)tally.passed[o][r][f]);
                passed_total += tally.passed[o][r][f];
            }
        printf("\n");
    }
    printf("ops issued %llu, results checked at W %llu, cycles %llu\n", (unsigned long long)issued, (unsigned long long)w_seen,
           (unsigned long long)cycles);
    printf("assist: %llu intermediates, %llu results, %llu of them needed (tiny or subnormal operand)\n",
           (unsigned long long)assist_pushed, (unsigned long long)assist_results, (unsigned long long)tally.assisted_needed);
    printf("model checked against host arithmetic on %llu vectors\n", (unsigned long long)tally.host_checked);
    printf("passed %llu, failures %llu\n", (unsigned long long)passed_total, (unsigned long long)tally.failures);
    printf("%s\n", tally.failures == 0 && passed_total == issued ? "PASS" : "FAIL");
    (void)total_ops;
    delete bench;
    return tally.failures == 0 && passed_total == issued ? 0 : 1;
}
