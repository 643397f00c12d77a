/* Reference model of one vfpu lane, in exact integer arithmetic */
#include "vfpu_ref.h"

/*
 * Every finite value the lane can form, products included, is an integer
 * multiple of 2^-300 below 2^560, so we hold exact values as 576-bit fixed
 * point numbers and round each result once.
 */
#define WIDE_WORDS 18
#define SCALE 300
#define SUBNORMAL_LSB (SCALE - 149)

typedef struct {
    uint32_t word[WIDE_WORDS];
} wide_t;

enum { ZERO, FINITE, INF, QNAN, SNAN };

typedef struct {
    int kind;
    int sign;
    uint32_t sig;
    int exp;
} operand_t;

/* Fixed point arithmetic */
static void wide_clear(wide_t *x)
{
    int i;

    for (i = 0; i < WIDE_WORDS; i++)
        x->word[i] = 0;
}

static void wide_place(wide_t *x, uint64_t value, int shift)
{
    int part;

    wide_clear(x);
    for (part = 0; part < 2; part++) {
        uint32_t chunk = (uint32_t)(value >> (32 * part));
        int position = shift + 32 * part;
        int index = position / 32;
        int offset = position % 32;

        if (chunk == 0)
            continue;
        x->word[index] |= chunk << offset;
        if (offset != 0)
            x->word[index + 1] |= chunk >> (32 - offset);
    }
}

static int wide_compare(const wide_t *x, const wide_t *y)
{
    int i;

    for (i = WIDE_WORDS - 1; i >= 0; i--) {
        if (x->word[i] != y->word[i])
            return x->word[i] > y->word[i] ? 1 : -1;
    }
    return 0;
}

static void wide_add(wide_t *sum, const wide_t *x, const wide_t *y)
{
    uint64_t carry = 0;
    int i;

    for (i = 0; i < WIDE_WORDS; i++) {
        carry += (uint64_t)x->word[i] + y->word[i];
        sum->word[i] = (uint32_t)carry;
        carry >>= 32;
    }
}

/* x >= y */
static void wide_subtract(wide_t *difference, const wide_t *x, const wide_t *y)
{
    uint32_t borrow = 0;
    int i;

    for (i = 0; i < WIDE_WORDS; i++) {
        uint64_t minuend = x->word[i];
        uint64_t subtrahend = (uint64_t)y->word[i] + borrow;

        difference->word[i] = (uint32_t)(minuend - subtrahend);
        borrow = minuend < subtrahend;
    }
}

static int wide_top(const wide_t *x)
{
    int i, bit;

    for (i = WIDE_WORDS - 1; i >= 0; i--) {
        if (x->word[i] == 0)
            continue;
        for (bit = 31; bit >= 0; bit--) {
            if ((x->word[i] >> bit) & 1)
                return 32 * i + bit;
        }
    }
    return -1;
}

static uint32_t wide_bit(const wide_t *x, int position)
{
    if (position < 0)
        return 0;
    return (x->word[position / 32] >> (position % 32)) & 1;
}

static uint32_t wide_field(const wide_t *x, int low, int width)
{
    uint32_t value = 0;
    int i;

    for (i = width - 1; i >= 0; i--)
        value = (value << 1) | wide_bit(x, low + i);
    return value;
}

static int wide_any_below(const wide_t *x, int position)
{
    int i;

    for (i = 0; i < WIDE_WORDS && 32 * i < position; i++) {
        uint32_t word = x->word[i];

        if (32 * i + 32 > position)
            word &= (1u << (position - 32 * i)) - 1;
        if (word != 0)
            return 1;
    }
    return 0;
}

/* Operand classification */
static operand_t unpack(uint32_t bits, int ftz)
{
    operand_t x;
    uint32_t exponent = (bits >> 23) & 0xFF;
    uint32_t fraction = bits & 0x7FFFFF;

    x.sign = bits >> 31;
    x.sig = 0;
    x.exp = 0;
    if (exponent == 0xFF) {
        if (fraction == 0)
            x.kind = INF;
        else
            x.kind = (fraction & 0x400000) ? QNAN : SNAN;
    } else if (exponent == 0) {
        if (fraction == 0 || ftz) {
            x.kind = ZERO;
        } else {
            x.kind = FINITE;
            x.sig = fraction;
            x.exp = -149;
        }
    } else {
        x.kind = FINITE;
        x.sig = fraction | 0x800000;
        x.exp = (int)exponent - 150;
    }
    return x;
}

static int is_nan(const operand_t *x)
{
    return x->kind == QNAN || x->kind == SNAN;
}

/* Rounding */
static uint32_t round_increment(int rm, int sign, uint32_t odd, uint32_t round, int sticky)
{
    switch (rm) {
    case VFPU_RTZ:
        return 0;
    case VFPU_RDN:
        return sign && (round || sticky);
    case VFPU_RUP:
        return !sign && (round || sticky);
    case VFPU_RMM:
        return round;
    default:
        return round && (sticky || odd);
    }
}

static uint32_t overflow_result(int sign, int rm)
{
    uint32_t infinity = ((uint32_t)sign << 31) | 0x7F800000u;
    uint32_t largest = ((uint32_t)sign << 31) | 0x7F7FFFFFu;

    switch (rm) {
    case VFPU_RTZ:
        return largest;
    case VFPU_RDN:
        return sign ? infinity : largest;
    case VFPU_RUP:
        return sign ? largest : infinity;
    default:
        return infinity;
    }
}

/* Round the nonzero exact magnitude n * 2^-SCALE and pack it */
static uint32_t round_pack(int sign, const wide_t *n, int rm, int ftz, uint32_t *flags)
{
    int top = wide_top(n);
    int exponent = top - SCALE;
    int lsb = top - 23 > SUBNORMAL_LSB ? top - 23 : SUBNORMAL_LSB;
    uint32_t sign_bit = (uint32_t)sign << 31;
    uint32_t significand, round;
    uint32_t encoded;
    int sticky, tiny;

    if (ftz && exponent < -126) {
        *flags |= VFPU_UF | VFPU_NX;
        return sign_bit;
    }

    if (exponent > 127) {
        *flags |= VFPU_OF | VFPU_NX;
        return overflow_result(sign, rm);
    }

    significand = wide_field(n, lsb, 24);
    round = wide_bit(n, lsb - 1);
    sticky = wide_any_below(n, lsb - 1);
    significand += round_increment(rm, sign, significand & 1, round, sticky);

    /* Tininess after rounding, with the exponent unbounded */
    tiny = exponent < -126;
    if (exponent == -127) {
        uint32_t unbounded = wide_field(n, top - 23, 24);
        uint32_t unbounded_round = wide_bit(n, top - 24);
        int unbounded_sticky = wide_any_below(n, top - 24);

        unbounded += round_increment(rm, sign, unbounded & 1, unbounded_round, unbounded_sticky);
        tiny = unbounded < 0x1000000u;
    }

    /* A carry out of the significand steps the exponent field */
    encoded = ((uint32_t)(lsb - SUBNORMAL_LSB) << 23) + significand;
    if (encoded >= 0x7F800000u) {
        *flags |= VFPU_OF | VFPU_NX;
        return overflow_result(sign, rm);
    }

    if (round || sticky) {
        *flags |= VFPU_NX;
        if (tiny)
            *flags |= VFPU_UF;
    }
    return sign_bit | encoded;
}

/* FMA class */
static uint32_t arithmetic(int opcode, uint32_t a_bits, uint32_t b_bits, uint32_t c_bits,
                           int rm, int ftz, uint32_t *flags)
{
    operand_t a = unpack(a_bits, ftz);
    operand_t b = unpack(b_bits, ftz);
    operand_t c = unpack(c_bits, ftz);
    int multiply = opcode <= VFPU_FNMADD || opcode == VFPU_FMUL;
    int reads_c = opcode <= VFPU_FNMADD;
    int invalid;
    int first_kind, first_sign, second_kind, second_sign;
    uint64_t first_sig = 0, second_sig = 0;
    int first_exp = 0, second_exp = 0;
    wide_t first, second, sum;
    int order, sign;

    /* NaN operands and invalid products */
    invalid = a.kind == SNAN || b.kind == SNAN || (reads_c && c.kind == SNAN);
    if (multiply && ((a.kind == INF && b.kind == ZERO) || (a.kind == ZERO && b.kind == INF)))
        invalid = 1;
    if (invalid || is_nan(&a) || is_nan(&b) || (reads_c && is_nan(&c))) {
        if (invalid)
            *flags |= VFPU_NV;
        return VFPU_DEFAULT_NAN;
    }

    /* Terms of the sum */
    if (multiply) {
        first_sign = a.sign ^ b.sign ^ (opcode == VFPU_FNMSUB || opcode == VFPU_FNMADD);
        if (a.kind == INF || b.kind == INF)
            first_kind = INF;
        else if (a.kind == ZERO || b.kind == ZERO)
            first_kind = ZERO;
        else
            first_kind = FINITE;
        first_sig = (uint64_t)a.sig * b.sig;
        first_exp = a.exp + b.exp;
    } else {
        first_sign = a.sign;
        first_kind = a.kind;
        first_sig = a.sig;
        first_exp = a.exp;
    }

    if (reads_c) {
        second_sign = c.sign ^ (opcode == VFPU_FMSUB || opcode == VFPU_FNMADD);
        second_kind = c.kind;
        second_sig = c.sig;
        second_exp = c.exp;
    } else if (opcode == VFPU_FADD || opcode == VFPU_FSUB) {
        second_sign = b.sign ^ (opcode == VFPU_FSUB);
        second_kind = b.kind;
        second_sig = b.sig;
        second_exp = b.exp;
    } else {
        second_sign = 0;
        second_kind = ZERO;
    }

    /* Infinities */
    if (first_kind == INF && second_kind == INF && first_sign != second_sign) {
        *flags |= VFPU_NV;
        return VFPU_DEFAULT_NAN;
    }
    if (first_kind == INF)
        return ((uint32_t)first_sign << 31) | 0x7F800000u;
    if (second_kind == INF)
        return ((uint32_t)second_sign << 31) | 0x7F800000u;

    /* Products alone keep their sign when zero */
    if (opcode == VFPU_FMUL) {
        if (first_kind == ZERO)
            return (uint32_t)first_sign << 31;
        wide_place(&first, first_sig, first_exp + SCALE);
        return round_pack(first_sign, &first, rm, ftz, flags);
    }

    /* Exact sum */
    if (first_kind == ZERO && second_kind == ZERO) {
        sign = first_sign == second_sign ? first_sign : rm == VFPU_RDN;
        return (uint32_t)sign << 31;
    }
    if (first_kind == ZERO)
        wide_clear(&first);
    else
        wide_place(&first, first_sig, first_exp + SCALE);
    if (second_kind == ZERO)
        wide_clear(&second);
    else
        wide_place(&second, second_sig, second_exp + SCALE);

    if (first_sign == second_sign) {
        wide_add(&sum, &first, &second);
        sign = first_sign;
    } else {
        order = wide_compare(&first, &second);
        if (order == 0)
            return (uint32_t)(rm == VFPU_RDN) << 31;
        if (order > 0) {
            wide_subtract(&sum, &first, &second);
            sign = first_sign;
        } else {
            wide_subtract(&sum, &second, &first);
            sign = second_sign;
        }
    }
    return round_pack(sign, &sum, rm, ftz, flags);
}

/* Compares */
static int64_t order_key(const operand_t *x, uint32_t bits)
{
    int64_t magnitude = x->kind == ZERO ? 0 : (int64_t)(bits & 0x7FFFFFFFu);

    return x->sign ? -magnitude : magnitude;
}

static uint32_t compare(int opcode, uint32_t a_bits, uint32_t b_bits, int ftz, uint32_t *flags)
{
    operand_t a = unpack(a_bits, ftz);
    operand_t b = unpack(b_bits, ftz);
    int64_t a_key, b_key;
    int result;

    if (is_nan(&a) || is_nan(&b)) {
        if (opcode != VFPU_FCMPEQ || a.kind == SNAN || b.kind == SNAN)
            *flags |= VFPU_NV;
        return 0;
    }

    a_key = order_key(&a, a_bits);
    b_key = order_key(&b, b_bits);
    if (opcode == VFPU_FCMPEQ)
        result = a_key == b_key;
    else if (opcode == VFPU_FCMPLT)
        result = a_key < b_key;
    else
        result = a_key <= b_key;
    return result ? 0xFFFFFFFFu : 0;
}

/* Float to integer */
static uint32_t convert_to_integer(uint32_t a_bits, int rm, int ftz, uint32_t *flags)
{
    operand_t a = unpack(a_bits, ftz);
    uint64_t magnitude, limit;
    uint32_t round = 0;
    int sticky = 0;
    int shift;

    if (is_nan(&a)) {
        *flags |= VFPU_NV;
        return 0x7FFFFFFFu;
    }
    if (a.kind == ZERO)
        return 0;

    limit = a.sign ? 0x80000000u : 0x7FFFFFFFu;
    if (a.kind == INF || a.exp > 8) {
        *flags |= VFPU_NV;
        return (uint32_t)limit;
    }

    if (a.exp >= 0) {
        magnitude = (uint64_t)a.sig << a.exp;
    } else {
        shift = -a.exp;
        magnitude = shift >= 32 ? 0 : a.sig >> shift;
        round = shift - 1 >= 32 ? 0 : (a.sig >> (shift - 1)) & 1;
        sticky = shift - 1 >= 32 ? a.sig != 0 : (a.sig & ((1u << (shift - 1)) - 1)) != 0;
        magnitude += round_increment(rm, a.sign, (uint32_t)magnitude & 1, round, sticky);
    }

    if (magnitude > limit) {
        *flags |= VFPU_NV;
        return (uint32_t)limit;
    }
    if (round || sticky)
        *flags |= VFPU_NX;
    return a.sign ? (uint32_t)(0u - (uint32_t)magnitude) : (uint32_t)magnitude;
}

/* Integer to float */
static uint32_t convert_from_integer(uint32_t a_bits, int rm, uint32_t *flags)
{
    int sign = a_bits >> 31;
    uint32_t magnitude = sign ? 0u - a_bits : a_bits;
    wide_t n;

    if (magnitude == 0)
        return 0;
    wide_place(&n, magnitude, SCALE);
    return round_pack(sign, &n, rm, 0, flags);
}

/* Seed tables */
static uint8_t reciprocal_table[VFPU_SEED_ENTRIES];
static uint8_t root_table[VFPU_SEED_ENTRIES];
static int tables_ready;

/*
 * Entry i of the reciprocal table is 128 * (2 / (1 + (2i + 1) / 256) - 1)
 * = 128 * (255 - 2i) / (257 + 2i), and of the root table sqrt(N / D) - 128
 * with D = 129 + 2j and N = 2^23 for an even unbiased exponent, 2^22 for an
 * odd one. Both are rounded to nearest in integers. D is odd, so neither can
 * be a tie.
 */
static void fill_tables(void)
{
    int i;

    for (i = 0; i < VFPU_SEED_ENTRIES; i++) {
        uint32_t numerator = 128u * (255u - 2u * (uint32_t)i);
        uint32_t denominator = 257u + 2u * (uint32_t)i;
        uint32_t quotient = numerator / denominator;

        if (2u * (numerator % denominator) > denominator)
            quotient++;
        reciprocal_table[i] = (uint8_t)(quotient > 127 ? 127 : quotient);
    }

    for (i = 0; i < VFPU_SEED_ENTRIES; i++) {
        uint64_t scaled = 4ull << (i >= 64 ? 23 : 22);
        uint64_t denominator = 129u + 2u * (uint64_t)(i & 63);
        uint64_t nearest = 128;

        /* largest k with (k - 1/2)^2 <= N / D */
        while ((2 * nearest + 1) * (2 * nearest + 1) * denominator <= scaled)
            nearest++;
        root_table[i] = (uint8_t)(nearest - 128 > 127 ? 127 : nearest - 128);
    }
    tables_ready = 1;
}

void vfpu_ref_seed_tables(uint8_t reciprocal[VFPU_SEED_ENTRIES], uint8_t root[VFPU_SEED_ENTRIES])
{
    int i;

    if (!tables_ready)
        fill_tables();
    for (i = 0; i < VFPU_SEED_ENTRIES; i++) {
        reciprocal[i] = reciprocal_table[i];
        root[i] = root_table[i];
    }
}

/* Estimates */

/* A finite nonzero operand as 1.fraction * 2^(exponent - 127), subnormals shifted up */
static void normalize(uint32_t bits, uint32_t *fraction, int *exponent)
{
    int leading = 0;

    *fraction = bits & 0x7FFFFFu;
    *exponent = (int)((bits >> 23) & 0xFF);
    if (*exponent != 0)
        return;
    while (!((*fraction << leading) & 0x400000u))
        leading++;
    *fraction = (*fraction << (leading + 1)) & 0x7FFFFFu;
    *exponent = -leading;
}

static uint32_t reciprocal_estimate(uint32_t bits, int rm, int ftz, uint32_t *flags)
{
    operand_t operand = unpack(bits, ftz);
    uint32_t sign_bit = bits & 0x80000000u;
    uint32_t fraction, seed;
    int exponent;

    switch (operand.kind) {
    case SNAN:
        *flags |= VFPU_NV;
        return VFPU_DEFAULT_NAN;
    case QNAN:
        return VFPU_DEFAULT_NAN;
    case ZERO:
        *flags |= VFPU_DZ;
        return sign_bit | 0x7F800000u;
    case INF:
        return sign_bit;
    default:
        break;
    }

    if (!tables_ready)
        fill_tables();
    normalize(bits, &fraction, &exponent);
    seed = reciprocal_table[fraction >> 16];
    exponent = 253 - exponent;
    if (exponent >= 255) {
        *flags |= VFPU_OF | VFPU_NX;
        return overflow_result(operand.sign, rm);
    }
    if (exponent >= 1)
        return sign_bit | ((uint32_t)exponent << 23) | (seed << 16);
    if (ftz) {
        *flags |= VFPU_UF | VFPU_NX;
        return sign_bit;
    }

    /* one or two places, only zeros shifted out */
    return sign_bit | ((0x800000u | (seed << 16)) >> (1 - exponent));
}

static uint32_t root_estimate(uint32_t bits, int ftz, uint32_t *flags)
{
    operand_t operand = unpack(bits, ftz);
    uint32_t fraction, index;
    int exponent;

    if (operand.kind == QNAN)
        return VFPU_DEFAULT_NAN;
    if (operand.kind == ZERO) {
        *flags |= VFPU_DZ;
        return (bits & 0x80000000u) | 0x7F800000u;
    }
    if (operand.kind == SNAN || operand.sign) {
        *flags |= VFPU_NV;
        return VFPU_DEFAULT_NAN;
    }
    if (operand.kind == INF)
        return 0;

    if (!tables_ready)
        fill_tables();
    normalize(bits, &fraction, &exponent);
    index = (((uint32_t)exponent & 1u) << 6) | (fraction >> 17);
    return ((uint32_t)((380 - exponent) >> 1) << 23) | ((uint32_t)root_table[index] << 16);
}

uint32_t vfpu_ref_lane(int opcode, uint32_t a, uint32_t b, uint32_t c,
                       int rm, int ftz, int final_revision, uint32_t *flags)
{
    *flags = 0;
    rm &= 7;
    if (rm > VFPU_RMM)
        rm = VFPU_RNE;
    ftz = ftz != 0;

    switch (opcode & 15) {
    case VFPU_FMADD:
    case VFPU_FMSUB:
    case VFPU_FNMSUB:
    case VFPU_FNMADD:
    case VFPU_FADD:
    case VFPU_FSUB:
    case VFPU_FMUL:
        return arithmetic(opcode & 15, a, b, c, rm, ftz, flags);
    case VFPU_FCMPEQ:
    case VFPU_FCMPLT:
    case VFPU_FCMPLE:
        return compare(opcode & 15, a, b, ftz, flags);
    case VFPU_FCVTWS:
        return convert_to_integer(a, rm, ftz, flags);
    case VFPU_FCVTSW:
        return convert_from_integer(a, rm, flags);
    case VFPU_LOAD:
    case VFPU_STORE:
        return 0;
    default:
        break;
    }

    if (final_revision != VFPU_FINAL) {
        *flags = VFPU_NV;
        return VFPU_DEFAULT_NAN;
    }
    if ((opcode & 15) == VFPU_FRECPE)
        return reciprocal_estimate(a, rm, ftz, flags);
    return root_estimate(a, ftz, flags);
}
