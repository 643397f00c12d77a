/* FRECPE and FRSQRTE of the lane model on every binary32 operand */
#define _POSIX_C_SOURCE 200809L
#include <math.h>
#include <pthread.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "vfpu_ref.h"

#define MAX_THREADS 64
#define MAX_REPORTS 20

/* Accuracy limits, as log2 of the relative error */
static const double limits[2] = { -7.4, -7.3 };

static const char *const op_names[2] = { "FRECPE", "FRSQRTE" };
static const int opcodes[2] = { VFPU_FRECPE, VFPU_FRSQRTE };

enum {
    ESTIMATE, SUBNORMAL_RESULT, OVERFLOW, FLUSHED, ZERO_OPERAND, INFINITE_OPERAND, INVALID, QUIET_NAN, CLASSES
};

static const char *const class_names[CLASSES] = {
    "estimate", "subnormal result", "overflow", "flushed result", "zero operand",
    "infinite operand", "invalid", "quiet NaN"
};

typedef struct {
    uint32_t result;
    uint32_t flags;
    int kind;
} expected_t;

typedef struct {
    uint64_t first;
    uint64_t end;
    long counts[2][2][CLASSES];
    double worst[2];
    uint32_t worst_operand[2];
    long checked;
    long mismatches;
    int reports;
    char report[MAX_REPORTS][160];
} work_t;

static uint8_t formula_reciprocal[VFPU_SEED_ENTRIES];
static uint8_t formula_root[VFPU_SEED_ENTRIES];

static float as_float(uint32_t bits)
{
    float value;

    memcpy(&value, &bits, sizeof value);
    return value;
}

static uint32_t as_bits(float value)
{
    uint32_t bits;

    memcpy(&bits, &value, sizeof bits);
    return bits;
}

/* Tables from the formulas in binary64, and how far each value lies from a rounding tie */
static double formula_tables(void)
{
    double closest = 1;
    int i;

    for (i = 0; i < VFPU_SEED_ENTRIES; i++) {
        double reciprocal = 128.0 * (2.0 / (1.0 + (i + 0.5) / 128.0) - 1.0);
        double significand = (i >= 64 ? 1.0 : 2.0) * (1.0 + ((i & 63) + 0.5) / 64.0);
        double root = 128.0 * (2.0 / sqrt(significand) - 1.0);
        double distance_reciprocal = fabs(reciprocal - floor(reciprocal) - 0.5);
        double distance_root = fabs(root - floor(root) - 0.5);

        formula_reciprocal[i] = (uint8_t)fmin(127.0, nearbyint(reciprocal));
        formula_root[i] = (uint8_t)fmin(127.0, nearbyint(root));
        closest = fmin(closest, fmin(distance_reciprocal, distance_root));
    }
    return closest;
}

/* Largest relative error of a seed entry over an interval, whose ends bound it */
static double interval_error(int entry, double first, double last)
{
    double value = 1 + entry / 128.0;

    return fmax(fabs(value - first) / first, fabs(value - last) / last);
}

/* Entries that another 7-bit entry beats on their own interval */
static int beaten_entries(void)
{
    int beaten = 0;
    int i, entry;

    for (i = 0; i < VFPU_SEED_ENTRIES; i++) {
        double base = i >= 64 ? 1.0 : 2.0;
        double reciprocal_first = 2 / (1 + i / 128.0);
        double reciprocal_last = 2 / (1 + (i + 1) / 128.0);
        double root_first = 2 / sqrt(base * (1 + (i & 63) / 64.0));
        double root_last = 2 / sqrt(base * (1 + ((i & 63) + 1) / 64.0));
        double reciprocal_error = interval_error(formula_reciprocal[i], reciprocal_first, reciprocal_last);
        double root_error = interval_error(formula_root[i], root_first, root_last);
        int reciprocal_beaten = 0, root_beaten = 0;

        for (entry = 0; entry < 128; entry++) {
            if (interval_error(entry, reciprocal_first, reciprocal_last) < reciprocal_error * (1 - 1e-12))
                reciprocal_beaten = 1;
            if (interval_error(entry, root_first, root_last) < root_error * (1 - 1e-12))
                root_beaten = 1;
        }
        beaten += reciprocal_beaten + root_beaten;
    }
    return beaten;
}

static uint32_t overflow_result(uint32_t sign_bit, int rm)
{
    uint32_t infinity = sign_bit | 0x7F800000u;
    uint32_t largest = sign_bit | 0x7F7FFFFFu;

    switch (rm) {
    case VFPU_RTZ:
        return largest;
    case VFPU_RDN:
        return sign_bit ? infinity : largest;
    case VFPU_RUP:
        return sign_bit ? largest : infinity;
    default:
        return infinity;
    }
}

/* 2^power for |power| < 1000 */
static double power_of_two(int power)
{
    uint64_t bits = (uint64_t)(1023 + power) << 52;
    double value;

    memcpy(&value, &bits, sizeof value);
    return value;
}

/* The rules, on host arithmetic: frexp in place of the leading-zero count */
static void expect(int op, uint32_t bits, int rm, int ftz, expected_t *e)
{
    float x = as_float(bits);
    uint32_t sign_bit = bits & 0x80000000u;
    double significand, value;
    int exponent, index;

    e->result = 0;
    e->flags = 0;
    e->kind = ESTIMATE;
    if (isnan(x)) {
        e->result = VFPU_DEFAULT_NAN;
        e->kind = (bits & 0x400000u) ? QUIET_NAN : INVALID;
        e->flags = e->kind == INVALID ? VFPU_NV : 0;
        return;
    }
    if (ftz && fpclassify(x) == FP_SUBNORMAL)
        x = sign_bit ? -0.0f : 0.0f;
    if (x == 0) {
        e->result = sign_bit | 0x7F800000u;
        e->flags = VFPU_DZ;
        e->kind = ZERO_OPERAND;
        return;
    }
    if (op == 1 && sign_bit) {
        e->result = VFPU_DEFAULT_NAN;
        e->flags = VFPU_NV;
        e->kind = INVALID;
        return;
    }
    if (isinf(x)) {
        e->result = sign_bit;
        e->kind = INFINITE_OPERAND;
        return;
    }

    /* |x| = significand * 2^exponent, significand in [1, 2) */
    significand = 2 * frexp(fabs((double)x), &exponent);
    exponent--;
    if (op == 0) {
        index = (int)((significand - 1) * 128);
        value = (1 + formula_reciprocal[index] / 128.0) * power_of_two(-exponent - 1);
    } else {
        index = (int)((significand - 1) * 64) | ((exponent & 1) ? 0 : 64);
        value = (1 + formula_root[index] / 128.0) * power_of_two(-(exponent - (exponent & 1)) / 2 - 1);
    }

    if (value >= 0x1p128) {
        e->result = overflow_result(sign_bit, rm);
        e->flags = VFPU_OF | VFPU_NX;
        e->kind = OVERFLOW;
        return;
    }
    if (value < 0x1p-126 && ftz) {
        e->result = sign_bit;
        e->flags = VFPU_UF | VFPU_NX;
        e->kind = FLUSHED;
        return;
    }
    if (value < 0x1p-126)
        e->kind = SUBNORMAL_RESULT;
    if ((double)(float)value != value) {
        fprintf(stderr, "check_estimates: %s of %08x is not exact in binary32\n", op_names[op], (unsigned)bits);
        exit(1);
    }
    e->result = sign_bit | as_bits((float)value);
}

static void mismatch(work_t *work, const char *what, int op, uint32_t bits, int rm, int ftz,
                     uint32_t expected, uint32_t expected_flags, uint32_t model, uint32_t model_flags)
{
    work->mismatches++;
    if (work->reports >= MAX_REPORTS)
        return;
    snprintf(work->report[work->reports++], sizeof work->report[0],
             "MISMATCH %s %s rm=%d ftz=%d a=%08x: expected %08x/%02x, model %08x/%02x",
             what, op_names[op], rm, ftz, (unsigned)bits, (unsigned)expected, (unsigned)expected_flags,
             (unsigned)model, (unsigned)model_flags);
}

/* One lane against the rules; returns the class of the operand */
static int check_one(work_t *work, int op, uint32_t bits, int rm, int ftz, int counted)
{
    expected_t e;
    uint32_t flags;
    uint32_t model = vfpu_ref_lane(opcodes[op], bits, 0, 0, rm, ftz, VFPU_FINAL, &flags);

    expect(op, bits, rm, ftz, &e);
    work->checked++;
    if (model != e.result || flags != e.flags)
        mismatch(work, "rule", op, bits, rm, ftz, e.result, e.flags, model, flags);
    if (!counted)
        return e.kind;
    work->counts[op][ftz][e.kind]++;

    /* Accuracy against binary64 */
    if (!ftz && (e.kind == ESTIMATE || e.kind == SUBNORMAL_RESULT)) {
        double x = fabs((double)as_float(bits));
        double exact = op == 0 ? 1.0 / x : 1.0 / sqrt(x);
        double error = fabs(fabs((double)as_float(model)) - exact) / exact;

        if (error > work->worst[op]) {
            work->worst[op] = error;
            work->worst_operand[op] = bits;
        }
    }
    return e.kind;
}

static void *sweep(void *argument)
{
    work_t *work = argument;
    uint64_t pattern;
    int op, rm;

    for (pattern = work->first; pattern < work->end; pattern++) {
        uint32_t bits = (uint32_t)pattern;
        uint32_t exponent = (bits >> 23) & 0xFF;

        for (op = 0; op < 2; op++) {
            uint32_t flags, base, result, other_flags, other;
            int kind;

            base = vfpu_ref_lane(opcodes[op], bits, 0, 0, VFPU_RNE, 0, VFPU_BASE, &flags);
            if (base != VFPU_DEFAULT_NAN || flags != VFPU_NV)
                mismatch(work, "base", op, bits, VFPU_RNE, 0, VFPU_DEFAULT_NAN, VFPU_NV, base, flags);
            kind = check_one(work, op, bits, VFPU_RNE, 0, 1);

            /*
             * The mode and flush-to-zero act only on subnormal operands and
             * on operands from 2^126 up. Elsewhere a lane with both changed
             * must give what it gave in RNE.
             */
            if (exponent == 0 || exponent >= 253) {
                for (rm = 0; rm < 8; rm++) {
                    check_one(work, op, bits, rm, 1, rm == VFPU_RNE);
                    if (rm != VFPU_RNE)
                        check_one(work, op, bits, rm, 0, 0);
                }
                continue;
            }
            result = vfpu_ref_lane(opcodes[op], bits, 0, 0, VFPU_RNE, 0, VFPU_FINAL, &flags);
            other = vfpu_ref_lane(opcodes[op], bits, 0, 0, (int)((bits >> 7) & 7), 1, VFPU_FINAL, &other_flags);
            work->checked++;
            work->counts[op][1][kind]++;
            if (other != result || other_flags != flags)
                mismatch(work, "mode", op, bits, (int)((bits >> 7) & 7), 1, result, flags, other, other_flags);
        }
    }
    return NULL;
}

/* Directed cases, derived by hand */
typedef struct {
    int op;
    int rm;
    int ftz;
    uint32_t a;
    uint32_t result;
    uint32_t flags;
} hand_case_t;

static const hand_case_t hand_cases[] = {
    { 0, VFPU_RNE, 0, 0x00000000, 0x7F800000, VFPU_DZ },
    { 0, VFPU_RNE, 0, 0x80000000, 0xFF800000, VFPU_DZ },
    { 0, VFPU_RNE, 0, 0x7F800000, 0x00000000, 0 },
    { 0, VFPU_RNE, 0, 0xFF800000, 0x80000000, 0 },
    { 0, VFPU_RNE, 0, 0xFFC12345, VFPU_DEFAULT_NAN, 0 },
    { 0, VFPU_RNE, 0, 0x7F800001, VFPU_DEFAULT_NAN, VFPU_NV },
    { 0, VFPU_RNE, 0, 0x3F800000, 0x3F7F0000, 0 },
    { 0, VFPU_RNE, 0, 0xC0000000, 0xBEFF0000, 0 },

    /* 1.5 x 2^-127: normalized to 1.5, entry 64 (42), 1.328125 x 2^126 */
    { 0, VFPU_RNE, 0, 0x00600000, 0x7EAA0000, 0 },
    { 0, VFPU_RNE, 1, 0x00600000, 0x7F800000, VFPU_DZ },

    /* overflow below 2^-128 */
    { 0, VFPU_RNE, 0, 0x001FFFFF, 0x7F800000, VFPU_OF | VFPU_NX },
    { 0, VFPU_RMM, 0, 0x80000001, 0xFF800000, VFPU_OF | VFPU_NX },
    { 0, VFPU_RTZ, 0, 0x00000001, 0x7F7FFFFF, VFPU_OF | VFPU_NX },
    { 0, VFPU_RTZ, 0, 0x80000001, 0xFF7FFFFF, VFPU_OF | VFPU_NX },
    { 0, VFPU_RDN, 0, 0x00000001, 0x7F7FFFFF, VFPU_OF | VFPU_NX },
    { 0, VFPU_RDN, 0, 0x80000001, 0xFF800000, VFPU_OF | VFPU_NX },
    { 0, VFPU_RUP, 0, 0x00000001, 0x7F800000, VFPU_OF | VFPU_NX },
    { 0, VFPU_RUP, 0, 0x80000001, 0xFF7FFFFF, VFPU_OF | VFPU_NX },
    { 0, 6, 0, 0x801FFFFF, 0xFF800000, VFPU_OF | VFPU_NX },
    { 0, VFPU_RTZ, 1, 0x00000001, 0x7F800000, VFPU_DZ },

    /* the largest results: 2^-128, just above it, and 2^-127 */
    { 0, VFPU_RNE, 0, 0x00200000, 0x7F7F0000, 0 },
    { 0, VFPU_RNE, 0, 0x803FFFFF, 0xFF000000, 0 },
    { 0, VFPU_RNE, 0, 0x00400000, 0x7EFF0000, 0 },

    /* subnormal results, shifted one and two places */
    { 0, VFPU_RNE, 0, 0x7E800000, 0x007F8000, 0 },
    { 0, VFPU_RUP, 0, 0xFF7FFFFF, 0x80200000, 0 },
    { 0, VFPU_RNE, 1, 0x7E800000, 0x00000000, VFPU_UF | VFPU_NX },
    { 0, VFPU_RNE, 1, 0xFF7FFFFF, 0x80000000, VFPU_UF | VFPU_NX },
    { 0, VFPU_RNE, 0, 0x7E7FFFFF, 0x00800000, 0 },

    { 1, VFPU_RNE, 0, 0x00000000, 0x7F800000, VFPU_DZ },
    { 1, VFPU_RNE, 0, 0x80000000, 0xFF800000, VFPU_DZ },
    { 1, VFPU_RNE, 0, 0x7F800000, 0x00000000, 0 },
    { 1, VFPU_RNE, 0, 0xFF800000, VFPU_DEFAULT_NAN, VFPU_NV },
    { 1, VFPU_RNE, 0, 0xFFC00000, VFPU_DEFAULT_NAN, 0 },
    { 1, VFPU_RNE, 0, 0x7FBFFFFF, VFPU_DEFAULT_NAN, VFPU_NV },
    { 1, VFPU_RNE, 0, 0xBF800000, VFPU_DEFAULT_NAN, VFPU_NV },
    { 1, VFPU_RNE, 0, 0x80000001, VFPU_DEFAULT_NAN, VFPU_NV },
    { 1, VFPU_RNE, 1, 0x80000001, 0xFF800000, VFPU_DZ },
    { 1, VFPU_RNE, 1, 0x007FFFFF, 0x7F800000, VFPU_DZ },

    /* even and odd exponents: 1, 4, 2 */
    { 1, VFPU_RNE, 0, 0x3F800000, 0x3F7F0000, 0 },
    { 1, VFPU_RNE, 0, 0x40800000, 0x3EFF0000, 0 },
    { 1, VFPU_RNE, 0, 0x40000000, 0x3F340000, 0 },

    /* extremes: 2^-149, 1.5 x 2^-127, the largest finite number */
    { 1, VFPU_RNE, 0, 0x00000001, 0x64B40000, 0 },
    { 1, VFPU_RNE, 0, 0x00600000, 0x5F130000, 0 },
    { 1, VFPU_RUP, 0, 0x7F7FFFFF, 0x1F800000, 0 }
};
#define HAND_CASE_COUNT (sizeof hand_cases / sizeof hand_cases[0])

static void check_hand_cases(work_t *work)
{
    size_t i;

    for (i = 0; i < HAND_CASE_COUNT; i++) {
        const hand_case_t *item = &hand_cases[i];
        expected_t e;
        uint32_t flags;
        uint32_t model = vfpu_ref_lane(opcodes[item->op], item->a, 0, 0, item->rm, item->ftz, VFPU_FINAL, &flags);

        expect(item->op, item->a, item->rm, item->ftz, &e);
        if (model != item->result || flags != item->flags)
            mismatch(work, "hand", item->op, item->a, item->rm, item->ftz, item->result, item->flags, model, flags);
        if (e.result != item->result || e.flags != item->flags)
            mismatch(work, "hand/rules", item->op, item->a, item->rm, item->ftz, item->result, item->flags,
                     e.result, e.flags);
    }
}

int main(int argc, char **argv)
{
    static work_t work[MAX_THREADS + 1];
    pthread_t threads[MAX_THREADS];
    uint8_t reciprocal[VFPU_SEED_ENTRIES];
    uint8_t root[VFPU_SEED_ENTRIES];
    int thread_count = argc > 1 ? atoi(argv[1]) : 8;
    uint64_t first = argc > 3 ? strtoull(argv[2], NULL, 0) : 0;
    uint64_t count = argc > 3 ? strtoull(argv[3], NULL, 0) : 1ull << 32;
    long checked = 0, mismatches = 0, counts[2][2][CLASSES];
    int failed = 0;
    double closest;
    int t, i, op, ftz, kind;

    if (thread_count < 1 || thread_count > MAX_THREADS || argc == 3 || argc > 4 || count == 0
        || first + count > 1ull << 32) {
        fprintf(stderr, "usage: check_estimates [THREADS [FIRST COUNT]], 1 to %d threads, operands FIRST on\n",
                MAX_THREADS);
        return 2;
    }

    /* Tables: the model's integer arithmetic against binary64 */
    vfpu_ref_seed_tables(reciprocal, root);
    closest = formula_tables();
    for (i = 0; i < VFPU_SEED_ENTRIES; i++) {
        if (reciprocal[i] != formula_reciprocal[i] || root[i] != formula_root[i]) {
            printf("MISMATCH table entry %d: model %u %u, formula %u %u\n", i, (unsigned)reciprocal[i],
                   (unsigned)root[i], (unsigned)formula_reciprocal[i], (unsigned)formula_root[i]);
            failed = 1;
        }
    }
    printf("seed tables: %d entries each, nearest to a rounding tie by %.4f, entries beaten by another entry %d\n",
           VFPU_SEED_ENTRIES, closest, beaten_entries());

    check_hand_cases(&work[MAX_THREADS]);

    for (t = 0; t < thread_count; t++) {
        work[t].first = first + count * (uint64_t)t / (uint64_t)thread_count;
        work[t].end = first + count * (uint64_t)(t + 1) / (uint64_t)thread_count;
        if (pthread_create(&threads[t], NULL, sweep, &work[t]) != 0) {
            fprintf(stderr, "check_estimates: cannot start thread %d\n", t);
            return 1;
        }
    }
    for (t = 0; t < thread_count; t++)
        pthread_join(threads[t], NULL);

    memset(counts, 0, sizeof counts);
    for (t = 0; t <= MAX_THREADS; t++) {
        for (i = 0; i < work[t].reports; i++)
            printf("%s\n", work[t].report[i]);
        checked += work[t].checked;
        mismatches += work[t].mismatches;
        for (op = 0; op < 2; op++) {
            for (ftz = 0; ftz < 2; ftz++)
                for (kind = 0; kind < CLASSES; kind++)
                    counts[op][ftz][kind] += work[t].counts[op][ftz][kind];
            if (t < thread_count && work[t].worst[op] > work[0].worst[op]) {
                work[0].worst[op] = work[t].worst[op];
                work[0].worst_operand[op] = work[t].worst_operand[op];
            }
        }
    }

    printf("%-8s %-17s %11s %11s\n", "op", "class", "ftz=0", "ftz=1");
    for (op = 0; op < 2; op++)
        for (kind = 0; kind < CLASSES; kind++)
            printf("%-8s %-17s %11ld %11ld\n", op_names[op], class_names[kind], counts[op][0][kind],
                   counts[op][1][kind]);

    for (op = 0; op < 2; op++) {
        double worst = work[0].worst[op];
        int above = worst > exp2(limits[op]);

        printf("%-8s max relative error %.6e = 2^%.3f at a=%08x (%.9g), limit 2^%.1f%s\n", op_names[op], worst,
               log2(worst), (unsigned)work[0].worst_operand[op], (double)as_float(work[0].worst_operand[op]),
               limits[op], above ? ": ABOVE THE LIMIT" : "");
        if (above)
            failed = 1;
    }
    printf("operands %08llx to %08llx, lane results checked %ld, hand-derived cases %lu, threads %d, mismatches %ld\n",
           (unsigned long long)first, (unsigned long long)(first + count - 1), checked,
           (unsigned long)HAND_CASE_COUNT, thread_count, mismatches);
    return failed || mismatches != 0;
}
