/* Lane model against the host's binary32 arithmetic (x86-64, SSE) */
#include <fenv.h>
#include <math.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <xmmintrin.h>

#include "vfpu_ref.h"

#define MXCSR_DAZ 0x0040u
#define MXCSR_FTZ 0x8000u
#define HOST_OPS 12
#define MODES 5
#define MAX_REPORTS 20

static const char *const op_names[HOST_OPS] = {
    "FMADD", "FMSUB", "FNMSUB", "FNMADD", "FADD", "FSUB",
    "FMUL", "FCMPEQ", "FCMPLT", "FCMPLE", "FCVTWS", "FCVTSW"
};
static const char *const mode_names[MODES] = { "RNE", "RTZ", "RDN", "RUP", "RMM" };
static const int host_modes[4] = { FE_TONEAREST, FE_TOWARDZERO, FE_DOWNWARD, FE_UPWARD };

typedef struct {
    long compared;
    long flags_partial;
    long skipped;
    long ties;
    long raised[5];
    long mismatches;
} tally_t;

static tally_t tally[HOST_OPS][MODES][2];
static long total_mismatches;
static long hand_cases;

/* Random numbers */
static uint64_t random_state = 0x6b656e696c776f72ull;

static uint64_t next_random(void)
{
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 0x2545F4914F6CDD1Dull;
}

static uint32_t random_below(uint32_t limit)
{
    return (uint32_t)(next_random() % limit);
}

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

static int is_nan_bits(uint32_t bits)
{
    return (bits & 0x7FFFFFFFu) > 0x7F800000u;
}

static int is_snan_bits(uint32_t bits)
{
    return is_nan_bits(bits) && !(bits & 0x400000u);
}

static int is_inf_bits(uint32_t bits)
{
    return (bits & 0x7FFFFFFFu) == 0x7F800000u;
}

static int is_zero_bits(uint32_t bits, int ftz)
{
    return (bits & 0x7FFFFFFFu) == 0 || (ftz && (bits & 0x7F800000u) == 0);
}

static uint32_t flush(uint32_t bits, int ftz)
{
    return ftz && (bits & 0x7F800000u) == 0 ? bits & 0x80000000u : bits;
}

/* Operands, biased towards special values */
static const uint32_t boundaries[] = {
    0x00000001, 0x00000002, 0x007FFFFF, 0x007FFFFE, 0x00400000, 0x00800000,
    0x00800001, 0x00FFFFFF, 0x01000000, 0x3F800000, 0x3F7FFFFF, 0x3F800001,
    0x7F7FFFFF, 0x7F7FFFFE, 0x7F000000, 0x4F000000, 0x4EFFFFFF, 0x4F000001,
    0x3F000000, 0x3FC00000, 0x40200000, 0x4B000000, 0x4B7FFFFF, 0x34000000,
    0x33800000, 0x33000000, 0x0D000000, 0x1F800000, 0x5F800000
};
#define BOUNDARY_COUNT (sizeof boundaries / sizeof boundaries[0])

static uint32_t random_float(void)
{
    uint32_t sign = (uint32_t)(next_random() & 1) << 31;
    uint32_t fraction = (uint32_t)next_random() & 0x7FFFFFu;

    switch (random_below(16)) {
    case 0:
        return sign;
    case 1:
        return sign | 0x7F800000u;
    case 2:
        return sign | 0x7FC00000u | (fraction & 0x3FFFFFu);
    case 3:
        return sign | 0x7F800000u | (1 + random_below(0x3FFFFF));
    case 4:
        return sign | fraction;
    case 5:
        return sign | boundaries[random_below(BOUNDARY_COUNT)];
    case 6:
        return sign | ((244 + random_below(11)) << 23) | fraction;
    case 7:
        return sign | ((1 + random_below(40)) << 23) | fraction;
    case 8:
        return sign | ((100 + random_below(50)) << 23) | fraction;
    default:
        return (uint32_t)next_random();
    }
}

static uint32_t nudge(uint32_t bits)
{
    int step = (int)random_below(9) - 4;

    if ((bits & 0x7FFFFFFFu) >= 0x7F800000u)
        return bits;
    return (uint32_t)((int64_t)bits + step) & 0xFFFFFFFFu;
}

/* Operands with cancellation, products near the underflow threshold and the like */
static void random_operands(int opcode, uint32_t *a, uint32_t *b, uint32_t *c)
{
    int choice = (int)random_below(8);
    uint32_t shift;
    volatile float product;

    *a = random_float();
    *b = random_float();
    *c = random_float();

    if (opcode == VFPU_FCVTSW) {
        switch (random_below(4)) {
        case 0:
            *a = (uint32_t)next_random();
            break;
        case 1:
            shift = random_below(32);
            *a = (uint32_t)(next_random() >> (32 + shift));
            break;
        case 2:
            shift = random_below(32);
            *a = 0u - (uint32_t)(next_random() >> (32 + shift));
            break;
        default:
            *a = boundaries[random_below(BOUNDARY_COUNT)];
            *a ^= (uint32_t)(next_random() & 1) << 31;
            break;
        }
        return;
    }
    if (opcode == VFPU_FCVTWS && choice < 3) {
        *a = (uint32_t)(next_random() & 1) << 31;
        *a |= (120 + random_below(40)) << 23;
        *a |= (uint32_t)next_random() & 0x7FFFFFu;
        if (choice == 0)
            *a &= 0xFFFF0000u;
        return;
    }

    if (choice == 0 && (*a & 0x7F800000u) != 0 && (*a & 0x7F800000u) != 0x7F800000u) {
        /* product near 2^-126 */
        *b = as_bits(0x1p-126f / as_float(*a));
        *b = nudge(*b);
    } else if (choice == 1 && opcode <= VFPU_FNMADD && !is_nan_bits(*a) && !is_nan_bits(*b)) {
        /* near cancellation of the product */
        fesetround(FE_TONEAREST);
        product = as_float(*a) * as_float(*b);
        *c = nudge(as_bits(product) ^ (opcode == VFPU_FMSUB || opcode == VFPU_FNMADD ? 0 : 0x80000000u));
    } else if (choice == 1 && (opcode == VFPU_FADD || opcode == VFPU_FSUB)) {
        *b = nudge(*a ^ (opcode == VFPU_FSUB ? 0 : 0x80000000u));
    } else if (choice == 2 && opcode <= VFPU_FNMADD) {
        /* addend near the underflow threshold */
        *c = (uint32_t)(next_random() & 1) << 31;
        *c |= random_below(3) << 23;
        *c |= (uint32_t)next_random() & 0x7FFFFFu;
    } else if (choice == 3 && opcode >= VFPU_FCMPEQ && opcode <= VFPU_FCMPLE) {
        *b = random_below(2) ? *a : nudge(*a ^ (random_below(2) ? 0x80000000u : 0));
    }
}

/* Host arithmetic */
static uint32_t host_flags(void)
{
    int raised = fetestexcept(FE_ALL_EXCEPT);
    uint32_t flags = 0;

    if (raised & FE_INVALID)
        flags |= VFPU_NV;
    if (raised & FE_DIVBYZERO)
        flags |= VFPU_DZ;
    if (raised & FE_OVERFLOW)
        flags |= VFPU_OF;
    if (raised & FE_UNDERFLOW)
        flags |= VFPU_UF;
    if (raised & FE_INEXACT)
        flags |= VFPU_NX;
    return flags;
}

static uint32_t host_lane(int opcode, uint32_t a_bits, uint32_t b_bits, uint32_t c_bits, uint32_t *flags)
{
    volatile float a = as_float(a_bits);
    volatile float b = as_float(b_bits);
    volatile float c = as_float(c_bits);
    volatile float result = 0;
    volatile int truth = 0;
    volatile long integer = 0;
    volatile int32_t signed_a = (int32_t)a_bits;
    uint32_t bits;

    feclearexcept(FE_ALL_EXCEPT);
    switch (opcode) {
    case VFPU_FMADD:
        result = fmaf(a, b, c);
        break;
    case VFPU_FMSUB:
        result = fmaf(a, b, -c);
        break;
    case VFPU_FNMSUB:
        result = fmaf(-a, b, c);
        break;
    case VFPU_FNMADD:
        result = fmaf(-a, b, -c);
        break;
    case VFPU_FADD:
        result = fmaf(a, 1.0f, b);
        break;
    case VFPU_FSUB:
        result = fmaf(a, 1.0f, -b);
        break;
    case VFPU_FMUL:
        result = a * b;
        break;
    case VFPU_FCMPEQ:
        truth = a == b;
        break;
    case VFPU_FCMPLT:
        truth = a < b;
        break;
    case VFPU_FCMPLE:
        truth = a <= b;
        break;
    case VFPU_FCVTWS:
        integer = lrintf(a);
        break;
    default:
        result = (float)signed_a;
        break;
    }
    *flags = host_flags();

    if (opcode >= VFPU_FCMPEQ && opcode <= VFPU_FCMPLE)
        return truth ? 0xFFFFFFFFu : 0;

    if (opcode == VFPU_FCVTWS) {
        /* lrintf is 64 bits wide: the 32-bit saturation is the specification's rule */
        if (is_nan_bits(a_bits)) {
            *flags = VFPU_NV;
            return 0x7FFFFFFFu;
        }
        if (is_inf_bits(a_bits) || integer > INT32_MAX || integer < INT32_MIN) {
            *flags = VFPU_NV;
            return a_bits >> 31 ? 0x80000000u : 0x7FFFFFFFu;
        }
        return (uint32_t)(int32_t)integer;
    }

    bits = as_bits(result);
    return is_nan_bits(bits) ? VFPU_DEFAULT_NAN : bits;
}

/* Exact value of the op in binary64, where binary64 holds it */
static int exact_double(int opcode, uint32_t a_bits, uint32_t b_bits, uint32_t c_bits, int ftz, double *exact)
{
    volatile double a = as_float(flush(a_bits, ftz));
    volatile double b = as_float(flush(b_bits, ftz));
    volatile double c = as_float(flush(c_bits, ftz));
    volatile double result;

    if (opcode == VFPU_FCVTSW) {
        *exact = (double)(int32_t)a_bits;
        return 1;
    }
    if (!isfinite(a) || !isfinite(b) || (opcode <= VFPU_FNMADD && !isfinite(c)))
        return 0;

    feclearexcept(FE_ALL_EXCEPT);
    switch (opcode) {
    case VFPU_FMADD:
        result = fma(a, b, c);
        break;
    case VFPU_FMSUB:
        result = fma(a, b, -c);
        break;
    case VFPU_FNMSUB:
        result = fma(-a, b, c);
        break;
    case VFPU_FNMADD:
        result = fma(-a, b, -c);
        break;
    case VFPU_FADD:
        result = a + b;
        break;
    case VFPU_FSUB:
        result = a - b;
        break;
    default:
        result = a * b;
        break;
    }
    *exact = result;
    return !fetestexcept(FE_INEXACT);
}

/*
 * RMM differs from RNE only on a tie, where it rounds away from zero. Away
 * holds the larger neighbour when the exact value lies halfway between two
 * binary32 neighbours.
 */
static int is_tie(double exact, uint32_t *away)
{
    volatile float toward;
    double low, high;
    uint32_t high_bits;

    if (exact == 0)
        return 0;
    fesetround(FE_TOWARDZERO);
    toward = (float)exact;
    fesetround(FE_TONEAREST);
    low = toward;
    if (low == exact)
        return 0;
    if (fabs(low) == 0x1.fffffep127) {
        high = copysign(0x1p128, exact);
        high_bits = as_bits(toward) + 1;
    } else {
        high_bits = as_bits(toward) + 1;
        high = as_float(high_bits);
    }
    *away = high_bits;
    return low + high == 2 * exact;
}

static void report(const char *what, int opcode, int mode, int ftz,
                   uint32_t a, uint32_t b, uint32_t c,
                   uint32_t expected, uint32_t expected_flags,
                   uint32_t model, uint32_t model_flags)
{
    total_mismatches++;
    if (total_mismatches > MAX_REPORTS)
        return;
    printf("MISMATCH %s %s %s ftz=%d a=%08x b=%08x c=%08x: expected %08x/%02x, model %08x/%02x\n",
           what, op_names[opcode], mode_names[mode], ftz, (unsigned)a, (unsigned)b, (unsigned)c,
           (unsigned)expected, (unsigned)expected_flags, (unsigned)model, (unsigned)model_flags);
}

/* One vector in one mode */
static void check_vector(int opcode, int mode, int ftz, uint32_t a, uint32_t b, uint32_t c)
{
    tally_t *count = &tally[opcode][mode][ftz];
    uint32_t expected, expected_flags, model, model_flags;
    uint32_t flag_mask = 0x1Fu;
    uint32_t away;
    double exact;
    unsigned csr;
    int flag;

    fesetround(host_modes[mode == VFPU_RMM ? VFPU_RNE : mode]);
    csr = _mm_getcsr() & ~(MXCSR_DAZ | MXCSR_FTZ);
    _mm_setcsr(csr | (ftz ? MXCSR_DAZ | MXCSR_FTZ : 0));
    expected = host_lane(opcode, a, b, c, &expected_flags);
    _mm_setcsr(csr);

    /* x86 flushes by tininess after rounding, the specification by the exact value */
    if (ftz && opcode <= VFPU_FMUL && (expected & 0x7FFFFFFFu) == 0x00800000u && (expected_flags & VFPU_NX)) {
        count->skipped++;
        return;
    }

    /* x86 raises no NV for inf * 0 with a quiet NaN addend */
    if (opcode <= VFPU_FNMADD && is_nan_bits(c) && !is_snan_bits(c) && !is_nan_bits(a) && !is_nan_bits(b)
        && ((is_inf_bits(a) && is_zero_bits(b, ftz)) || (is_zero_bits(a, ftz) && is_inf_bits(b)))) {
        flag_mask &= ~VFPU_NV;
        count->flags_partial++;
    }

    if (mode == VFPU_RMM && opcode != VFPU_FCVTWS && (opcode <= VFPU_FMUL || opcode == VFPU_FCVTSW)
        && exact_double(opcode, a, b, c, ftz, &exact)
        && !(ftz && fabs(exact) < 0x1p-126) && is_tie(exact, &away)) {
        expected = fabs(exact) >= 0x1.ffffffp127 ? (as_bits((float)exact) & 0x80000000u) | 0x7F800000u : away;
        count->ties++;
    }
    if (mode == VFPU_RMM && opcode == VFPU_FCVTWS && !is_nan_bits(a) && !is_inf_bits(a)) {
        float value = as_float(flush(a, ftz));
        float rounded = roundf(value);

        if (rounded >= 0x1p31f || rounded < -0x1p31f) {
            expected = a >> 31 ? 0x80000000u : 0x7FFFFFFFu;
            expected_flags = VFPU_NV;
        } else {
            expected = (uint32_t)(int32_t)rounded;
            expected_flags = rounded != value ? VFPU_NX : 0;
        }
        if (fabsf(value - truncf(value)) == 0.5f)
            count->ties++;
    }

    model = vfpu_ref_lane(opcode, a, b, c, mode, ftz, 0, &model_flags);
    count->compared++;
    for (flag = 0; flag < 5; flag++)
        count->raised[flag] += (model_flags >> flag) & 1;
    if (model != expected || ((model_flags ^ expected_flags) & flag_mask) != 0) {
        count->mismatches++;
        report("host", opcode, mode, ftz, a, b, c, expected, expected_flags, model, model_flags);
    }
}

/* Directed RMM cases, derived by hand */
typedef struct {
    int opcode;
    int ftz;
    uint32_t a, b, c;
    uint32_t result;
    uint32_t flags;
} hand_case_t;

static const hand_case_t rmm_cases[] = {
    /* 1 + 2^-24 is halfway between 1 and 1 + 2^-23 */
    { VFPU_FADD, 0, 0x3F800000, 0x33800000, 0, 0x3F800001, VFPU_NX },
    { VFPU_FADD, 0, 0xBF800000, 0xB3800000, 0, 0xBF800001, VFPU_NX },
    { VFPU_FSUB, 0, 0x3F800000, 0xB3800000, 0, 0x3F800001, VFPU_NX },
    { VFPU_FADD, 0, 0x3F800000, 0x33000000, 0, 0x3F800000, VFPU_NX },
    { VFPU_FADD, 0, 0x3F800001, 0x33800000, 0, 0x3F800002, VFPU_NX },

    /* (1 + 2^-23)^2 + 2^-24 - 2^-46 = 1 + 2^-22 + 2^-24, a tie */
    { VFPU_FMADD, 0, 0x3F800001, 0x3F800001, 0x337FFFFC, 0x3F800003, VFPU_NX },
    { VFPU_FNMADD, 0, 0x3F800001, 0x3F800001, 0x337FFFFC, 0xBF800003, VFPU_NX },
    { VFPU_FMSUB, 0, 0x3F800001, 0x3F800001, 0xB37FFFFC, 0x3F800003, VFPU_NX },
    { VFPU_FNMSUB, 0, 0xBF800001, 0x3F800001, 0x337FFFFC, 0x3F800003, VFPU_NX },

    /* 2^-126 - 2^-150 is exact at unbounded exponent, so tiny */
    { VFPU_FMUL, 0, 0x3F7FFFFF, 0x00800000, 0, 0x00800000, VFPU_UF | VFPU_NX },
    { VFPU_FMUL, 0, 0xBF7FFFFF, 0x00800000, 0, 0x80800000, VFPU_UF | VFPU_NX },
    { VFPU_FMUL, 1, 0x3F7FFFFF, 0x00800000, 0, 0x00000000, VFPU_UF | VFPU_NX },

    /* 2^-126 - 2^-151 rounds to 2^-126 at unbounded exponent, so not tiny */
    { VFPU_FMADD, 0, 0x3E800000, 0x80000001, 0x00800000, 0x00800000, VFPU_NX },
    { VFPU_FMADD, 1, 0x3E800000, 0x80000001, 0x00800000, 0x00800000, 0 },
    { VFPU_FMADD, 0, 0x0D800000, 0xA6000000, 0x00800000, 0x00800000, VFPU_NX },
    { VFPU_FMADD, 1, 0x0D800000, 0xA6000000, 0x00800000, 0x00000000, VFPU_UF | VFPU_NX },

    /* half of the smallest subnormal */
    { VFPU_FMUL, 0, 0x3F000000, 0x00000001, 0, 0x00000001, VFPU_UF | VFPU_NX },
    { VFPU_FMUL, 0, 0x3EFFFFFF, 0x00000001, 0, 0x00000000, VFPU_UF | VFPU_NX },
    { VFPU_FMUL, 0, 0x3F400000, 0x00000003, 0, 0x00000002, VFPU_UF | VFPU_NX },
    { VFPU_FSUB, 1, 0x00800001, 0x00800000, 0, 0x00000000, VFPU_UF | VFPU_NX },
    { VFPU_FSUB, 1, 0x80800002, 0x80800003, 0, 0x00000000, VFPU_UF | VFPU_NX },
    { VFPU_FSUB, 0, 0x00800001, 0x00800000, 0, 0x00000001, 0 },

    /* the largest finite number plus half an ulp */
    { VFPU_FADD, 0, 0x7F7FFFFF, 0x73000000, 0, 0x7F800000, VFPU_OF | VFPU_NX },
    { VFPU_FADD, 0, 0x7F7FFFFF, 0x72FFFFFF, 0, 0x7F7FFFFF, VFPU_NX },
    { VFPU_FADD, 0, 0xFF7FFFFF, 0xF3000000, 0, 0xFF800000, VFPU_OF | VFPU_NX },

    /* exact zero sums */
    { VFPU_FSUB, 0, 0x3F800000, 0x3F800000, 0, 0x00000000, 0 },
    { VFPU_FADD, 0, 0x80000000, 0x80000000, 0, 0x80000000, 0 },
    { VFPU_FADD, 0, 0x00000000, 0x80000000, 0, 0x00000000, 0 },
    { VFPU_FMADD, 0, 0x3F800000, 0x3F800000, 0xBF800000, 0x00000000, 0 },

    /* conversions to integer, ties away */
    { VFPU_FCVTWS, 0, 0x40200000, 0, 0, 0x00000003, VFPU_NX },
    { VFPU_FCVTWS, 0, 0xC0200000, 0, 0, 0xFFFFFFFD, VFPU_NX },
    { VFPU_FCVTWS, 0, 0x3F000000, 0, 0, 0x00000001, VFPU_NX },
    { VFPU_FCVTWS, 0, 0xBF000000, 0, 0, 0xFFFFFFFF, VFPU_NX },
    { VFPU_FCVTWS, 0, 0x3FC00000, 0, 0, 0x00000002, VFPU_NX },
    { VFPU_FCVTWS, 0, 0x3EFFFFFF, 0, 0, 0x00000000, VFPU_NX },
    { VFPU_FCVTWS, 0, 0x3F400000, 0, 0, 0x00000001, VFPU_NX },
    { VFPU_FCVTWS, 0, 0x00000001, 0, 0, 0x00000000, VFPU_NX },
    { VFPU_FCVTWS, 1, 0x00000001, 0, 0, 0x00000000, 0 },
    { VFPU_FCVTWS, 0, 0x4EFFFFFF, 0, 0, 0x7FFFFF80, 0 },
    { VFPU_FCVTWS, 0, 0xCF000000, 0, 0, 0x80000000, 0 },
    { VFPU_FCVTWS, 0, 0x4F000000, 0, 0, 0x7FFFFFFF, VFPU_NV },
    { VFPU_FCVTWS, 0, 0xCF000001, 0, 0, 0x80000000, VFPU_NV },

    /* conversions from integer, ties away */
    { VFPU_FCVTSW, 0, 0x01000001, 0, 0, 0x4B800001, VFPU_NX },
    { VFPU_FCVTSW, 0, 0x01000003, 0, 0, 0x4B800002, VFPU_NX },
    { VFPU_FCVTSW, 0, 0x01000005, 0, 0, 0x4B800003, VFPU_NX },
    { VFPU_FCVTSW, 0, 0xFEFFFFFF, 0, 0, 0xCB800001, VFPU_NX },
    { VFPU_FCVTSW, 0, 0x7FFFFFFF, 0, 0, 0x4F000000, VFPU_NX },
    { VFPU_FCVTSW, 1, 0x00000005, 0, 0, 0x40A00000, 0 },

    /* subnormal operands under flush-to-zero */
    { VFPU_FCMPEQ, 1, 0x80000001, 0x00000000, 0, 0xFFFFFFFF, 0 },
    { VFPU_FCMPLT, 1, 0x80000001, 0x00000001, 0, 0x00000000, 0 },
    { VFPU_FCMPLT, 0, 0x80000001, 0x00000001, 0, 0xFFFFFFFF, 0 },
    { VFPU_FMUL, 1, 0x7F800000, 0x00000001, 0, VFPU_DEFAULT_NAN, VFPU_NV },
    { VFPU_FMADD, 1, 0x00400000, 0x3F800000, 0x80000000, 0x00000000, 0 }
};
#define HAND_CASE_COUNT (sizeof rmm_cases / sizeof rmm_cases[0])

static void check_hand_cases(void)
{
    size_t i;

    for (i = 0; i < HAND_CASE_COUNT; i++) {
        const hand_case_t *item = &rmm_cases[i];
        uint32_t flags;
        uint32_t result = vfpu_ref_lane(item->opcode, item->a, item->b, item->c, VFPU_RMM, item->ftz, 0, &flags);

        hand_cases++;
        if (result != item->result || flags != item->flags)
            report("hand", item->opcode, VFPU_RMM, item->ftz, item->a, item->b, item->c,
                   item->result, item->flags, result, flags);
    }
}

/* Directed operands: every pair, and every triple of a smaller set */
static const uint32_t pair_values[] = {
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001,
    0x7F800001, 0xFFA00000, 0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF,
    0x00800000, 0x80800000, 0x3F800000, 0xBF800000, 0x7F7FFFFF, 0xFF7FFFFF,
    0x3F7FFFFF, 0x3F800001, 0x00400000, 0x33800000, 0xB3800000, 0x4F000000,
    0xCF000000, 0x3F000000, 0xBFC00000, 0x00FFFFFF, 0x40000000, 0x34000000
};
#define PAIR_COUNT (sizeof pair_values / sizeof pair_values[0])

static const uint32_t triple_values[] = {
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001,
    0x00000001, 0x807FFFFF, 0x00800000, 0x3F800000, 0xBF800000, 0x7F7FFFFF,
    0x3F7FFFFF, 0x33800000, 0x00400000
};
#define TRIPLE_COUNT (sizeof triple_values / sizeof triple_values[0])

static long check_directed(int opcode, int mode, int ftz)
{
    size_t i, j, k;
    long vectors = 0;

    if (opcode <= VFPU_FNMADD) {
        for (i = 0; i < TRIPLE_COUNT; i++)
            for (j = 0; j < TRIPLE_COUNT; j++)
                for (k = 0; k < TRIPLE_COUNT; k++, vectors++)
                    check_vector(opcode, mode, ftz, triple_values[i], triple_values[j], triple_values[k]);
    } else {
        for (i = 0; i < PAIR_COUNT; i++)
            for (j = 0; j < PAIR_COUNT; j++, vectors++)
                check_vector(opcode, mode, ftz, pair_values[i], pair_values[j], 0);
    }
    return vectors;
}

int main(int argc, char **argv)
{
    long count = argc > 1 ? atol(argv[1]) : 200000;
    long total = 0;
    int opcode, mode, ftz;
    long i;

    check_hand_cases();

    for (opcode = 0; opcode < HOST_OPS; opcode++) {
        for (mode = 0; mode < MODES; mode++) {
            for (ftz = 0; ftz < 2; ftz++) {
                total += check_directed(opcode, mode, ftz);
                random_state = 0x6b656e696c776f72ull ^ ((uint64_t)(opcode * 16 + mode * 2 + ftz) << 40);
                for (i = 0; i < count; i++) {
                    uint32_t a, b, c;

                    random_operands(opcode, &a, &b, &c);
                    check_vector(opcode, mode, ftz, a, b, c);
                }
                total += count;
            }
        }
    }
    fesetround(FE_TONEAREST);

    printf("%-7s %-4s %3s %9s %6s %7s %6s %7s %6s %7s %7s %4s\n", "op", "mode", "ftz", "compared", "no-NV",
           "skipped", "ties", "NV", "OF", "UF", "NX", "fail");
    for (opcode = 0; opcode < HOST_OPS; opcode++)
        for (mode = 0; mode < MODES; mode++)
            for (ftz = 0; ftz < 2; ftz++) {
                tally_t *t = &tally[opcode][mode][ftz];

                printf("%-7s %-4s %3d %9ld %6ld %7ld %6ld %7ld %6ld %7ld %7ld %4ld\n", op_names[opcode],
                       mode_names[mode], ftz, t->compared, t->flags_partial, t->skipped, t->ties,
                       t->raised[4], t->raised[2], t->raised[1], t->raised[0], t->mismatches);
            }
    printf("vectors %ld, hand-derived RMM and flush-to-zero cases %ld, mismatches %ld\n",
           total, hand_cases, total_mismatches);
    return total_mismatches != 0;
}
