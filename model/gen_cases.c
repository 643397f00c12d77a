/* Architectural model of the unit and writer of the testbench cases */
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "vfpu_ref.h"

#define REGISTERS 64
#define LANES 16
#define FULL_MASK 0xFFFFu

#define STEP_OP 0
#define STEP_RING_WRITE 1
#define STEP_DRAIN 2
#define STEP_END 3
#define STEP_RING_READ 4

#define CTRL 0x00
#define XMASK 0x01
#define XFLAGS 0x02

#define USES_A 1
#define USES_B 2
#define USES_C 4

typedef struct {
    uint32_t lane[LANES];
} vector_t;

typedef struct {
    char path[4096];
    FILE *program;
    FILE *loads;
    FILE *completions;
    FILE *stores;
    vector_t reg[REGISTERS];
    int defined[REGISTERS];
    int written[REGISTERS];
    unsigned ctrl;
    unsigned xmask;
    unsigned xflags;
    long ops;
    long load_count;
    long store_count;
    long ring_count;
    long drain_count;
    long tiny_lanes;
    int noise;
    int revision;
} machine_t;

static const char *output_folder;

static void fail(const char *message, const char *detail)
{
    fprintf(stderr, "gen_cases: %s%s\n", message, detail);
    exit(1);
}

/* Random numbers */
static uint64_t random_state;

static void seed(uint64_t value)
{
    random_state = value * 0x9E3779B97F4A7C15ull + 0x6b656e696c776f72ull;
}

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

static uint32_t random_sign(void)
{
    return (uint32_t)(next_random() & 1) << 31;
}

static uint32_t random_fraction(void)
{
    return (uint32_t)next_random() & 0x7FFFFFu;
}

/* Random calls go in separate statements, so the order never depends on the compiler */
static uint32_t normal(uint32_t low_exponent, uint32_t high_exponent)
{
    uint32_t exponent = low_exponent + random_below(high_exponent - low_exponent + 1);

    return (exponent << 23) | random_fraction();
}

static uint32_t signed_normal(uint32_t low_exponent, uint32_t high_exponent)
{
    uint32_t sign = random_sign();

    return sign | normal(low_exponent, high_exponent);
}

/* Operand values */
static const uint32_t boundaries[] = {
    0x00000001, 0x00000002, 0x007FFFFF, 0x007FFFFE, 0x00400000, 0x00800000,
    0x00800001, 0x00FFFFFF, 0x01000000, 0x3F800000, 0x3F7FFFFF, 0x3F800001,
    0x7F7FFFFF, 0x7F7FFFFE, 0x7F000000, 0x4F000000, 0x4EFFFFFF, 0x4F000001,
    0x3F000000, 0x3FC00000, 0x40200000, 0x4B000000, 0x4B7FFFFF, 0x34000000,
    0x33800000, 0x33000000, 0x0D000000, 0x1F800000, 0x5F800000
};
#define BOUNDARY_COUNT (sizeof boundaries / sizeof boundaries[0])

static uint32_t special_value(void)
{
    uint32_t sign = random_sign();

    switch (random_below(16)) {
    case 0:
        return sign;
    case 1:
        return sign | 0x7F800000u;
    case 2:
        return sign | 0x7FC00000u | (random_fraction() & 0x3FFFFFu);
    case 3:
        return sign | 0x7F800000u | (1 + random_below(0x3FFFFF));
    case 4:
        return sign | random_fraction();
    case 5:
    case 6:
        return sign | boundaries[random_below(BOUNDARY_COUNT)];
    case 7:
        return sign | normal(244, 254);
    case 8:
        return sign | normal(1, 40);
    case 9:
    case 10:
    case 11:
        return sign | normal(100, 150);
    default:
        return (uint32_t)next_random();
    }
}

static uint32_t nudge(uint32_t bits, int range)
{
    int step = (int)random_below(2 * range + 1) - range;

    if ((bits & 0x7FFFFFFFu) >= 0x7F800000u)
        return bits;
    return (uint32_t)((int64_t)bits + step);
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

static vector_t vector_of(uint32_t (*make)(void))
{
    vector_t v;
    int lane;

    for (lane = 0; lane < LANES; lane++)
        v.lane[lane] = make();
    return v;
}

static uint32_t sources_of(int opcode)
{
    if (opcode <= VFPU_FNMADD)
        return USES_A | USES_B | USES_C;
    if (opcode <= VFPU_FCMPLE)
        return USES_A | USES_B;
    if (opcode == VFPU_LOAD)
        return 0;
    if (opcode == VFPU_STORE)
        return USES_C;
    return USES_A;
}

/* Output */
typedef struct {
    uint64_t high;
    uint64_t low;
} word_t;

static void put_field(word_t *word, int lsb, int width, uint64_t value)
{
    int i;

    for (i = 0; i < width; i++) {
        uint64_t bit = (value >> i) & 1;
        int position = lsb + i;

        if (position >= 64)
            word->high |= bit << (position - 64);
        else
            word->low |= bit << position;
    }
}

static void write_step(machine_t *m, const word_t *word)
{
    fprintf(m->program, "%016llx%016llx\n", (unsigned long long)word->high, (unsigned long long)word->low);
}

static void write_vector(FILE *file, const vector_t *v)
{
    int lane;

    for (lane = LANES - 1; lane >= 0; lane--)
        fprintf(file, "%08x", (unsigned)v->lane[lane]);
    fputc('\n', file);
}

static FILE *open_output(const char *name, const char *suffix)
{
    char path[4096];
    FILE *file;

    snprintf(path, sizeof path, "%s/%s.%s.hex", output_folder, name, suffix);
    file = fopen(path, "w");
    if (file == NULL)
        fail("cannot write ", path);
    return file;
}

static void begin_case(machine_t *m, const char *name, uint64_t case_seed)
{
    memset(m, 0, sizeof *m);
    snprintf(m->path, sizeof m->path, "%s", name);
    m->program = open_output(name, "prog");
    m->loads = open_output(name, "ld");
    m->completions = open_output(name, "cpl");
    m->stores = open_output(name, "st");
    m->xmask = 0x1F;
    seed(case_seed);
}

/* Steps */
static void ring_write(machine_t *m, unsigned address, unsigned data)
{
    word_t word = { 0, 0 };

    put_field(&word, 124, 4, STEP_RING_WRITE);
    put_field(&word, 8, 8, address);
    put_field(&word, 0, 8, data);
    write_step(m, &word);
    m->ring_count++;

    if (address == CTRL)
        m->ctrl = data & 0x0F;
    else if (address == XMASK)
        m->xmask = data & 0x1F;
    else if (address == XFLAGS)
        m->xflags &= ~data;
    else
        fail("ring write to an unmodelled register in ", m->path);
}

static void ring_read(machine_t *m, unsigned address)
{
    word_t word = { 0, 0 };
    unsigned data = 0;

    if (address == CTRL)
        data = m->ctrl;
    else if (address == XMASK)
        data = m->xmask;
    else if (address == XFLAGS)
        data = m->xflags;
    else
        fail("ring read of an unmodelled register in ", m->path);

    put_field(&word, 124, 4, STEP_RING_READ);
    put_field(&word, 8, 8, address);
    put_field(&word, 0, 8, data);
    write_step(m, &word);
    m->ring_count++;
}

static void plain_step(machine_t *m, unsigned kind)
{
    word_t word = { 0, 0 };

    put_field(&word, 124, 4, kind);
    write_step(m, &word);
}

static void drain(machine_t *m)
{
    plain_step(m, STEP_DRAIN);
    m->drain_count++;
}

static void set_mode(machine_t *m, int rm, int ftz)
{
    ring_write(m, CTRL, (unsigned)(rm & 7) | (ftz ? 8u : 0u));
}

/*
 * Fields an op does not read get random register numbers, and the front end's
 * bits random values, when noise is on.
 */
static int noise_register(machine_t *m)
{
    return m->noise ? (int)random_below(REGISTERS) : 0;
}

static void emit_op(machine_t *m, int opcode, int dst, int src_a, int src_b, int src_c,
                    uint32_t mask, uint32_t flags)
{
    word_t word = { 0, 0 };
    unsigned tag = (unsigned)(m->ops & 0xFF);
    unsigned trap = (flags & ~m->xmask & 0x1Fu) != 0;

    put_field(&word, 124, 4, STEP_OP);
    put_field(&word, 88, 8, tag);
    put_field(&word, 84, 4, (uint64_t)opcode);
    put_field(&word, 78, 6, (uint64_t)dst);
    put_field(&word, 72, 6, (uint64_t)src_a);
    put_field(&word, 66, 6, (uint64_t)src_b);
    put_field(&word, 60, 6, (uint64_t)src_c);
    put_field(&word, 44, 16, mask);
    if (m->noise)
        put_field(&word, 0, 44, next_random());
    write_step(m, &word);

    fprintf(m->completions, "%04x\n", (trap << 13) | (flags << 8) | tag);
    m->xflags |= flags;
    m->ops++;
}

static void check_source(machine_t *m, int reg)
{
    if (!m->defined[reg]) {
        char detail[64];

        snprintf(detail, sizeof detail, " reads r%d before any write", reg);
        fail(m->path, detail);
    }
}

static int is_subnormal(uint32_t bits)
{
    return (bits & 0x7F800000u) == 0 && (bits & 0x007FFFFFu) != 0;
}

/* FRECPE and FRSQRTE lanes that the assist finishes */
static int estimate_assisted(int opcode, uint32_t a, int ftz)
{
    uint32_t exponent = (a >> 23) & 0xFF;

    if (ftz)
        return 0;
    return is_subnormal(a) || (opcode == VFPU_FRECPE && (exponent == 253 || exponent == 254));
}

/* Lane ops: dst = op(a, b, c) on the enabled lanes */
static void op(machine_t *m, int opcode, int dst, int src_a, int src_b, int src_c, uint32_t mask)
{
    uint32_t uses = sources_of(opcode);
    int rm = (int)(m->ctrl & 7);
    int ftz = (int)((m->ctrl >> 3) & 1);
    uint32_t flags = 0;
    vector_t result;
    int lane;

    if (opcode == VFPU_LOAD || opcode == VFPU_STORE)
        fail("load or store issued as a lane op in ", m->path);
    if (!(uses & USES_B))
        src_b = noise_register(m);
    if (!(uses & USES_C))
        src_c = noise_register(m);
    if (uses & USES_A)
        check_source(m, src_a);
    if (uses & USES_B)
        check_source(m, src_b);
    if (uses & USES_C)
        check_source(m, src_c);

    result = m->reg[dst];
    for (lane = 0; lane < LANES; lane++) {
        uint32_t lane_flags;
        uint32_t a = (uses & USES_A) ? m->reg[src_a].lane[lane] : 0;
        uint32_t b = (uses & USES_B) ? m->reg[src_b].lane[lane] : 0;
        uint32_t c = (uses & USES_C) ? m->reg[src_c].lane[lane] : 0;

        if (!((mask >> lane) & 1))
            continue;
        result.lane[lane] = vfpu_ref_lane(opcode, a, b, c, rm, ftz, m->revision, &lane_flags);
        flags |= lane_flags;
        if (opcode <= VFPU_FMUL && (is_subnormal(a) || is_subnormal(b) || is_subnormal(c)
                                    || is_subnormal(result.lane[lane]) || (lane_flags & VFPU_UF)))
            m->tiny_lanes++;
        if (opcode >= VFPU_FRECPE && m->revision == VFPU_FINAL && estimate_assisted(opcode, a, ftz))
            m->tiny_lanes++;
    }

    emit_op(m, opcode, dst, src_a, src_b, src_c, mask, flags);
    m->reg[dst] = result;
    m->defined[dst] = 1;
    m->written[dst] = 1;
}

/* Sources drawn in the order a, b, c from [base, base + count) */
static void op_drawn(machine_t *m, int opcode, int dst, int a_base, int a_count,
                     int b_base, int b_count, int c_base, int c_count, uint32_t mask)
{
    int src_a = a_base + (int)random_below((uint32_t)a_count);
    int src_b = b_base + (int)random_below((uint32_t)b_count);
    int src_c = c_base + (int)random_below((uint32_t)c_count);

    op(m, opcode, dst, src_a, src_b, src_c, mask);
}

static void load(machine_t *m, int dst, uint32_t mask, const vector_t *data)
{
    int src_a = noise_register(m);
    int src_b = noise_register(m);
    int src_c = noise_register(m);
    int lane;

    emit_op(m, VFPU_LOAD, dst, src_a, src_b, src_c, mask, 0);
    write_vector(m->loads, data);
    m->load_count++;
    for (lane = 0; lane < LANES; lane++) {
        if ((mask >> lane) & 1)
            m->reg[dst].lane[lane] = data->lane[lane];
    }
    if (mask != FULL_MASK && !m->defined[dst])
        fail("masked load into an undefined register in ", m->path);
    m->defined[dst] = 1;
    m->written[dst] = 1;
}

static void store(machine_t *m, int src)
{
    uint32_t mask = m->noise ? (uint32_t)random_below(0x10000) : FULL_MASK;
    int dst = noise_register(m);
    int src_a = noise_register(m);
    int src_b = noise_register(m);

    check_source(m, src);
    emit_op(m, VFPU_STORE, dst, src_a, src_b, src, mask, 0);
    write_vector(m->stores, &m->reg[src]);
    m->store_count++;
}

static void finish_case(machine_t *m)
{
    int reg;

    for (reg = 0; reg < REGISTERS; reg++) {
        if (m->written[reg])
            store(m, reg);
    }
    ring_read(m, XFLAGS);
    plain_step(m, STEP_END);

    fclose(m->program);
    fclose(m->loads);
    fclose(m->completions);
    fclose(m->stores);
    printf("%-18s %5ld ops %4ld loads %4ld stores %3ld ring accesses %3ld drains %5ld subnormal lanes\n",
           m->path, m->ops, m->load_count, m->store_count, m->ring_count, m->drain_count, m->tiny_lanes);
    if (m->ops > 3000)
        fail("too many ops in ", m->path);
}

static uint32_t random_mask(void)
{
    switch (random_below(8)) {
    case 0:
        return (uint32_t)random_below(0x10000);
    case 1:
        return 1u << random_below(LANES);
    case 2:
        return 3u << (2 * random_below(8));
    case 3:
        return random_below(16) == 0 ? 0 : (uint32_t)random_below(0x10000);
    default:
        return FULL_MASK;
    }
}

static int random_arithmetic_opcode(void)
{
    return (int)random_below(7);
}

/* Random FMA-class ops with correlated operand triples */
static void fill_triple(vector_t *a, vector_t *b, vector_t *c)
{
    int lane;

    for (lane = 0; lane < LANES; lane++) {
        uint32_t x = special_value();
        uint32_t y = special_value();
        uint32_t z = special_value();
        uint32_t x_exponent = (x >> 23) & 0xFF;

        /* NaN payloads of a host product depend on the compiler, so NaNs stay out of it */
        switch (random_below(6)) {
        case 0:
            if ((x & 0x7FFFFFFFu) <= 0x7F800000u && (y & 0x7FFFFFFFu) <= 0x7F800000u)
                z = nudge(as_bits(as_float(x) * as_float(y)) ^ 0x80000000u, 3);
            break;
        case 1:
            if (x_exponent != 0 && x_exponent != 0xFF)
                y = nudge(as_bits(0x1p-126f / as_float(x)), 3);
            break;
        case 2:
            z = random_sign();
            z |= random_below(3) << 23;
            z |= random_fraction();
            break;
        case 3:
            y = nudge(x ^ 0x80000000u, 2);
            break;
        default:
            break;
        }
        a->lane[lane] = x;
        b->lane[lane] = y;
        c->lane[lane] = z;
    }
}

static void load_triple(machine_t *m, int first)
{
    vector_t a, b, c;

    fill_triple(&a, &b, &c);
    load(m, first, FULL_MASK, &a);
    load(m, first + 1, FULL_MASK, &b);
    load(m, first + 2, FULL_MASK, &c);
}

static void case_arith(void)
{
    static const int modes[16][2] = {
        { 0, 0 }, { 1, 0 }, { 2, 0 }, { 3, 0 }, { 4, 0 }, { 5, 0 }, { 6, 0 }, { 7, 0 },
        { 0, 0 }, { 2, 0 }, { 3, 0 }, { 4, 0 }, { 0, 1 }, { 1, 1 }, { 2, 1 }, { 4, 1 }
    };
    machine_t m;
    int block, step, reg;

    begin_case(&m, "arith", 1);
    m.noise = 1;

    /* Sixteen operand triples, the rest random */
    for (reg = 0; reg < 48; reg += 3)
        load_triple(&m, reg);
    for (reg = 48; reg < REGISTERS; reg++) {
        vector_t v = vector_of(special_value);

        load(&m, reg, FULL_MASK, &v);
    }

    for (block = 0; block < 16; block++) {
        set_mode(&m, modes[block][0], modes[block][1]);
        if (block % 4 == 1)
            ring_write(&m, XMASK, random_below(32));
        if (block % 4 == 3)
            ring_write(&m, XFLAGS, random_below(32));

        for (step = 0; step < 155; step++) {
            int opcode = random_arithmetic_opcode();
            int triple = 3 * (int)random_below(16);
            int dst = random_below(4) != 0 ? 48 + (int)random_below(16) : (int)random_below(REGISTERS);
            int src_a, src_b, src_c;

            if (step % 24 == 23) {
                load_triple(&m, triple);
                continue;
            }
            if (random_below(2)) {
                src_a = triple;
                src_b = triple + 1;
                src_c = triple + 2;
            } else {
                src_a = (int)random_below(REGISTERS);
                src_b = (int)random_below(REGISTERS);
                src_c = (int)random_below(REGISTERS);
            }
            op(&m, opcode, dst, src_a, src_b, src_c, random_mask());
        }
        ring_read(&m, XFLAGS);
    }
    finish_case(&m);
}

/* Exact operands: value = mantissa * 2^exponent, which must be representable */
static uint32_t pack_exact(uint32_t sign, uint64_t mantissa, int exponent)
{
    int biased;

    if (mantissa == 0)
        return sign;
    while (mantissa >= (1ull << 24)) {
        if (mantissa & 1)
            fail("pack_exact: value has more than 24 significant bits", "");
        mantissa >>= 1;
        exponent++;
    }
    while (mantissa < (1ull << 23)) {
        mantissa <<= 1;
        exponent--;
    }
    biased = exponent + 150;
    if (biased > 254)
        fail("pack_exact: value overflows", "");
    if (biased >= 1)
        return sign | ((uint32_t)biased << 23) | ((uint32_t)mantissa & 0x7FFFFFu);
    if (biased < -23 || (mantissa & ((1ull << (1 - biased)) - 1)) != 0)
        fail("pack_exact: value below the subnormal grid", "");
    return sign | (uint32_t)(mantissa >> (1 - biased));
}

static int bit_length(uint64_t value)
{
    int length = 0;

    while (value != 0) {
        value >>= 1;
        length++;
    }
    return length;
}

/* Significand of 24 bits, leading one set */
static uint32_t random_significand(void)
{
    return 0x800000u | random_fraction();
}

/* Inverse of an odd number modulo 2^24 */
static uint32_t inverse_mod24(uint32_t odd)
{
    uint32_t inverse = odd;
    int i;

    for (i = 0; i < 5; i++)
        inverse *= 2u - odd * inverse;
    return inverse & 0xFFFFFFu;
}

/* Two exponent fields with the given sum, both normal */
static void split_exponent(int sum, int *first, int *second)
{
    int half = sum / 2;
    int jitter = (int)random_below(9) - 4;

    *first = half + jitter;
    if (*first < 1)
        *first = 1;
    if (*first > 254)
        *first = 254;
    *second = sum - *first;
    if (*second < 1 || *second > 254)
        fail("split_exponent: sum out of range", "");
}

typedef struct {
    uint32_t a;
    uint32_t b;
    uint32_t c;
} triple_t;

/*
 * A product a * b = M * 2^E with M = X * Y, E = ea + eb - 300, and an addend
 * that leaves the difference T = M - C of the requested length, so the exact
 * sum a * b + c has its leading one at bit (length - 1) counted from the
 * product's lowest bit. Lengths up to 23 come from the product's low bits
 * (X * Y = T modulo 2^24), longer ones from rounding C to 24 bits.
 */
static triple_t cancel_triple(int length, int exponent_sum)
{
    triple_t t;
    uint32_t sign = random_sign();
    uint32_t sign_b = random_sign();
    uint64_t x, y, product, part, difference;
    int ea, eb, exponent, drop;

    split_exponent(exponent_sum, &ea, &eb);
    exponent = exponent_sum - 300;
    if (length <= 23) {
        for (;;) {
            x = random_significand() | 1u;
            difference = (1ull << (length - 1)) | (next_random() & ((1ull << (length - 1)) - 1));
            y = (difference * inverse_mod24((uint32_t)x)) & 0xFFFFFFu;
            if (y >= (1u << 23))
                break;
        }
        product = x * y;
        part = product >> 24;
        t.c = pack_exact(sign ^ sign_b ^ 0x80000000u, part, exponent + 24);
    } else {
        x = random_significand();
        y = random_significand();
        product = x * y;
        difference = (1ull << (length - 1)) | (next_random() & ((1ull << (length - 1)) - 1));
        part = product - difference;
        drop = bit_length(part) > 24 ? bit_length(part) - 24 : 0;
        part = (part >> drop) << drop;
        t.c = pack_exact(sign ^ sign_b ^ 0x80000000u, part, exponent);
    }
    t.a = pack_exact(sign, x, ea - 150);
    t.b = pack_exact(sign_b, y, eb - 150);
    return t;
}

/* One triple per lane, loaded into three registers */
static void load_triples(machine_t *m, int first, const triple_t *lanes)
{
    vector_t a, b, c;
    int lane;

    for (lane = 0; lane < LANES; lane++) {
        a.lane[lane] = lanes[lane].a;
        b.lane[lane] = lanes[lane].b;
        c.lane[lane] = lanes[lane].c;
    }
    load(m, first, FULL_MASK, &a);
    load(m, first + 1, FULL_MASK, &b);
    load(m, first + 2, FULL_MASK, &c);
}

/* An op on a loaded triple, its result stored at once */
static void op_stored(machine_t *m, int opcode, int dst, int first)
{
    op(m, opcode, dst, first, first + 1, first + 2, FULL_MASK);
    store(m, dst);
}


/* Triples in which a * b - c is negative: c just above the product, exact or not */
static triple_t negative_difference(int lane)
{
    triple_t t;
    uint32_t sign = random_sign();
    uint32_t sign_b = random_sign();
    uint64_t x = random_significand() | 1u;
    uint64_t y = random_significand() | (lane % 2 ? 0u : 1u);
    uint64_t product = x * y;
    int drop = lane < 8 ? 24 : 24 + (int)random_below(8);
    int ea, eb;
    uint64_t part = (product >> drop) + 1 + random_below(3);

    if (part > (1ull << 24))
        part = 1ull << 24;

    split_exponent(230 + (int)random_below(50), &ea, &eb);
    t.a = pack_exact(sign, x, ea - 150);
    t.b = pack_exact(sign_b, y, eb - 150);
    t.c = pack_exact(sign ^ sign_b, part << drop, ea + eb - 300);
    return t;
}

/* Rounding operands: overflow, ties, and inexact results of both signs */
static triple_t rounding_triple(int kind, int lane)
{
    triple_t t;
    uint32_t sign = random_sign();
    uint32_t sign_b = random_sign();
    uint32_t fraction = random_fraction();

    switch (kind) {
    case 0:
        /* a * b overflows; a + b only in some lanes */
        t.a = sign | normal(200, 254);
        t.b = sign_b | normal(lane < 8 ? 200 : 128, 254);
        t.c = sign | normal(250, 254);
        break;
    case 1:
        /* a + b and a - b are ties: b is half the last place of a */
        t.a = sign | normal(120, 135);
        t.b = sign | (((t.a >> 23) & 0xFFu) - 24) << 23;
        t.c = t.b ^ 0x80000000u;
        if (lane % 2)
            t.a ^= 1;
        break;
    case 2:
        /* inexact products and sums */
        t.a = sign | normal(100, 150);
        t.b = sign_b | normal(110, 140);
        t.c = random_sign() | normal(100, 150);
        break;
    default:
        /* conversions: k + 1/2, k + 1/4, k + 3/4 for odd and even k */
        t.a = sign | as_bits((float)(fraction & 0xFFFF) + 0.25f * (float)(1 + lane % 3));
        t.b = sign_b | normal(120, 135);
        t.c = 0;
        break;
    }
    return t;
}

/*
 * The reserved rounding modes against every mode they must not act as, and
 * negative differences in every mode, each result stored as soon as it is written.
 */
static void rounding_block(machine_t *m)
{
    static const int modes[5][2] = { { 5, 0 }, { 6, 0 }, { 7, 0 }, { 6, 1 }, { 5, 1 } };
    static const int rounding_ops[4][3] = {
        { VFPU_FMUL, VFPU_FMADD, VFPU_FNMADD }, { VFPU_FADD, VFPU_FSUB, VFPU_FMADD },
        { VFPU_FMADD, VFPU_FNMSUB, VFPU_FMUL }, { VFPU_FCVTWS, VFPU_FCVTWS, VFPU_FCVTWS }
    };
    triple_t lanes[LANES];
    int set, lane, block, i, rm;

    drain(m);
    for (set = 0; set < 4; set++) {
        for (lane = 0; lane < LANES; lane++)
            lanes[lane] = rounding_triple(set, lane);
        load_triples(m, 2 + 3 * set, lanes);
    }
    for (set = 0; set < 4; set++) {
        for (lane = 0; lane < LANES; lane++)
            lanes[lane] = negative_difference(lane);
        load_triples(m, 14 + 3 * set, lanes);
    }

    for (block = 0; block < 5; block++) {
        set_mode(m, modes[block][0], modes[block][1]);
        for (set = 0; set < 4; set++)
            for (i = 0; i < (set == 3 ? 1 : 3); i++)
                op_stored(m, rounding_ops[set][i], 32 + 3 * set + i, 2 + 3 * set);
    }
    for (rm = VFPU_RNE; rm <= VFPU_RMM; rm++) {
        set_mode(m, rm, 0);
        for (set = 0; set < 4; set++) {
            op_stored(m, VFPU_FMSUB, 44 + 2 * set, 14 + 3 * set);
            op_stored(m, VFPU_FNMSUB, 45 + 2 * set, 14 + 3 * set);
        }
    }
    set_mode(m, VFPU_RNE, 0);
}

/* Directed corner cases for every op */
static const uint32_t corner_values[32] = {
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC12345,
    0x7F800001, 0xFFBFFFFF, 0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF,
    0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000,
    0x3F7FFFFF, 0x3F800001, 0x33800000, 0xB3800000, 0x3F000000, 0x3FC00000,
    0xC0200000, 0x4F000000, 0xCF000000, 0x4EFFFFFF, 0xCF000001, 0x00400000,
    0x00000003, 0x73000000
};

/* Triples with a known outcome: NaNs, inf * 0, zero signs, ties, underflow and overflow edges */
static const uint32_t fused_corners[48][3] = {
    { 0x7F800000, 0x00000000, 0x7FC00000 }, { 0x00000000, 0xFF800000, 0x7FC00000 },
    { 0x7F800000, 0x00000000, 0x7F800001 }, { 0x7F800000, 0x80000000, 0x3F800000 },
    { 0x7F800000, 0x3F800000, 0xFF800000 }, { 0x7F800000, 0xBF800000, 0xFF800000 },
    { 0x7FC00000, 0x00000000, 0x7F800000 }, { 0x3F800000, 0x3F800000, 0x7F800001 },
    { 0x00000000, 0x00000000, 0x00000000 }, { 0x00000000, 0x80000000, 0x00000000 },
    { 0x80000000, 0x80000000, 0x80000000 }, { 0x00000000, 0x3F800000, 0x80000000 },
    { 0x3F800000, 0x3F800000, 0xBF800000 }, { 0x3F800000, 0xBF800000, 0x3F800000 },
    { 0x00000001, 0x00000001, 0x00000000 }, { 0x80000001, 0x00000001, 0x00000000 },
    { 0x3F800001, 0x3F800001, 0x337FFFFC }, { 0x3F800001, 0x3F800001, 0xB37FFFFC },
    { 0x3F7FFFFF, 0x00800000, 0x00000000 }, { 0xBF7FFFFF, 0x00800000, 0x80000000 },
    { 0x3E800000, 0x80000001, 0x00800000 }, { 0x0D800000, 0xA6000000, 0x00800000 },
    { 0x3F000000, 0x00000001, 0x00000000 }, { 0x3EFFFFFF, 0x00000001, 0x80000000 },
    { 0x3F400000, 0x00000003, 0x00000000 }, { 0x00800001, 0x3F800000, 0x80800000 },
    { 0x7F7FFFFF, 0x3F800000, 0x73000000 }, { 0x7F7FFFFF, 0x3F800000, 0x72FFFFFF },
    { 0x7F7FFFFF, 0x40000000, 0xFF7FFFFF }, { 0x7F7FFFFF, 0x7F7FFFFF, 0xFF800000 },
    { 0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000 }, { 0x7F7FFFFF, 0xBF800000, 0xF3000000 },
    { 0x00400000, 0x40000000, 0x80800000 }, { 0x007FFFFF, 0x3F800000, 0x00000001 },
    { 0x00FFFFFF, 0x3F000000, 0x00000000 }, { 0x00FFFFFF, 0x3EFFFFFF, 0x00000000 },
    { 0x1F800000, 0x1F800000, 0x00000000 }, { 0x1F800000, 0x1F800000, 0x80000001 },
    { 0x5F800000, 0x5F800000, 0xFF800000 }, { 0x5F800000, 0x5F800000, 0x7F7FFFFF },
    { 0x3F800000, 0x33800000, 0x3F800000 }, { 0x3F800000, 0x33800001, 0x3F800000 },
    { 0x3F800001, 0x33800000, 0x3F800000 }, { 0xBF800000, 0x33800000, 0xBF800000 },
    { 0x4B000000, 0x3F800000, 0x3F000000 }, { 0x4B7FFFFF, 0x3F800000, 0x3F000000 },
    { 0x00000001, 0x4B000000, 0x80000001 }, { 0x00800000, 0x3F800000, 0x80800000 }
};

static const uint32_t conversion_values[32] = {
    0x3F000000, 0xBF000000, 0x3FC00000, 0xBFC00000, 0x40200000, 0xC0200000,
    0x3EFFFFFF, 0x3F400000, 0x4EFFFFFF, 0x4F000000, 0xCF000000, 0xCF000001,
    0x7F800000, 0xFF800000, 0x7FC00000, 0xFF800001, 0x00000001, 0x80000001,
    0x007FFFFF, 0x00000000, 0x80000000, 0x4B000001, 0x4AFFFFFF, 0x4B400001,
    0x3F7FFFFF, 0xBF800001, 0x5F000000, 0xDF000000, 0x4E800001, 0xCEFFFFFF,
    0x40400000, 0xC0600000
};

static const uint32_t integer_values[32] = {
    0x00000000, 0x00000001, 0xFFFFFFFF, 0x7FFFFFFF, 0x80000000, 0x80000001,
    0x01000000, 0x01000001, 0x01000002, 0x01000003, 0x01000005, 0xFEFFFFFF,
    0xFEFFFFFD, 0x00FFFFFF, 0x7FFFFFC0, 0x7FFFFF80, 0x7FFFFFBF, 0x00000005,
    0x007FFFFF, 0x00800001, 0x12345678, 0xEDCBA987, 0x00000100, 0xFFFFFF00,
    0x02000003, 0x02000006, 0x04000001, 0xFC000001, 0x40000041, 0xC000003F,
    0x0000FFFF, 0x7F800000
};

static vector_t half_of(const uint32_t *values, int half, int rotation)
{
    vector_t v;
    int lane;

    for (lane = 0; lane < LANES; lane++)
        v.lane[lane] = values[16 * half + (lane + rotation) % LANES];
    return v;
}

static void case_specials(const char *name, int revision)
{
    static const int pair_ops[6] = { VFPU_FADD, VFPU_FSUB, VFPU_FMUL, VFPU_FCMPEQ, VFPU_FCMPLT, VFPU_FCMPLE };
    machine_t m;
    vector_t v;
    int reg, rotation, half_a, half_b, index, mode, ftz, group, s;

    begin_case(&m, name, 2);
    m.revision = revision;

    /* r0, r1: corner values; r2..r33: their rotations */
    for (half_a = 0; half_a < 2; half_a++) {
        v = half_of(corner_values, half_a, 0);
        load(&m, half_a, FULL_MASK, &v);
    }
    for (half_b = 0; half_b < 2; half_b++) {
        for (rotation = 0; rotation < LANES; rotation++) {
            v = half_of(corner_values, half_b, rotation);
            load(&m, 2 + 16 * half_b + rotation, FULL_MASK, &v);
        }
    }

    /* r34..r42: fused triples; r43..r46: conversions */
    for (group = 0; group < 3; group++) {
        vector_t a, b, c;
        int lane;

        for (lane = 0; lane < LANES; lane++) {
            a.lane[lane] = fused_corners[16 * group + lane][0];
            b.lane[lane] = fused_corners[16 * group + lane][1];
            c.lane[lane] = fused_corners[16 * group + lane][2];
        }
        load(&m, 34 + 3 * group, FULL_MASK, &a);
        load(&m, 35 + 3 * group, FULL_MASK, &b);
        load(&m, 36 + 3 * group, FULL_MASK, &c);
    }
    for (half_a = 0; half_a < 2; half_a++) {
        v = half_of(conversion_values, half_a, 0);
        load(&m, 43 + half_a, FULL_MASK, &v);
        v = half_of(integer_values, half_a, 0);
        load(&m, 45 + half_a, FULL_MASK, &v);
    }
    for (reg = 47; reg < REGISTERS; reg++) {
        v = vector_of(special_value);
        load(&m, reg, FULL_MASK, &v);
    }

    /* Every pair of corner values, every two-operand op, RNE and flush-to-zero */
    for (ftz = 0; ftz < 2; ftz++) {
        set_mode(&m, VFPU_RNE, ftz);
        for (index = 0; index < 6; index++)
            for (half_a = 0; half_a < 2; half_a++)
                for (half_b = 0; half_b < 2; half_b++)
                    for (rotation = 0; rotation < LANES; rotation++)
                        op(&m, pair_ops[index], 47 + (rotation % 17), half_a, 2 + 16 * half_b + rotation, 0, FULL_MASK);
    }

    /* Add, subtract and multiply pairs in the other modes */
    for (mode = VFPU_RTZ; mode <= VFPU_RMM; mode++) {
        set_mode(&m, mode, 0);
        for (index = 0; index < 3; index++)
            for (half_a = 0; half_a < 2; half_a++)
                for (half_b = 0; half_b < 2; half_b++)
                    for (rotation = 0; rotation < LANES; rotation++)
                        op(&m, pair_ops[index], 47 + (rotation % 17), half_a, 2 + 16 * half_b + rotation, 0, FULL_MASK);
    }

    /* Fused ops on rotated corner triples, RNE and RDN */
    for (mode = VFPU_RNE; mode <= VFPU_RDN; mode += 2) {
        set_mode(&m, mode, 0);
        for (index = VFPU_FMADD; index <= VFPU_FNMADD; index++)
            for (rotation = 0; rotation < LANES; rotation++)
                for (s = 0; s < 3; s++)
                    op(&m, index, 47 + (rotation % 17), 0, 2 + rotation, 2 + (rotation + 5 + 6 * s) % LANES, FULL_MASK);
    }

    /* Directed fused triples and conversions in every mode, both flush settings */
    for (ftz = 0; ftz < 2; ftz++) {
        for (mode = VFPU_RNE; mode <= VFPU_RMM + (ftz ? 0 : 1); mode++) {
            set_mode(&m, mode, ftz);
            for (index = VFPU_FMADD; index <= VFPU_FMUL; index++)
                for (group = 0; group < 3; group++)
                    op(&m, index, 47 + group, 34 + 3 * group, 35 + 3 * group, 36 + 3 * group, FULL_MASK);
            for (half_a = 0; half_a < 2; half_a++) {
                op(&m, VFPU_FCVTWS, 50 + half_a, 43 + half_a, 0, 0, FULL_MASK);
                op(&m, VFPU_FCVTSW, 52 + half_a, 45 + half_a, 0, 0, FULL_MASK);
                op(&m, VFPU_FCVTWS, 54 + half_a, 2 + 16 * half_a, 0, 0, FULL_MASK);
            }
        }
    }

    /* FRECPE and FRSQRTE with full and partial masks */
    set_mode(&m, VFPU_RNE, 0);
    op(&m, VFPU_FRECPE, 56, 0, 0, 0, FULL_MASK);
    op(&m, VFPU_FRSQRTE, 57, 1, 0, 0, 0x00F0);
    op(&m, VFPU_FRECPE, 58, 16, 0, 0, 0);

    rounding_block(&m);
    finish_case(&m);
}

/* Subnormal operands and results, with and without flush-to-zero */
enum {
    R_SUB, R_ONE, R_SMALL, R_SMALL2, R_CANCEL_X, R_CANCEL_C, R_EDGE, R_EDGE2,
    R_SAFE, R_SAFE2, R_NEAR_ONE, R_MIXED, R_TINY, R_HALF, R_INT, R_BIG_SUB
};

typedef struct {
    int opcode;
    int a, b, c;
} template_t;

static const template_t assist_templates[10] = {
    { VFPU_FMUL, R_SMALL, R_SMALL2, 0 },
    { VFPU_FADD, R_SUB, R_ONE, 0 },
    { VFPU_FMADD, R_SUB, R_ONE, R_SUB },
    { VFPU_FSUB, R_EDGE, R_EDGE2, 0 },
    { VFPU_FMADD, R_CANCEL_X, R_ONE, R_CANCEL_C },
    { VFPU_FMUL, R_TINY, R_HALF, 0 },
    { VFPU_FMUL, R_EDGE, R_NEAR_ONE, 0 },
    { VFPU_FNMSUB, R_ONE, R_BIG_SUB, R_SUB },
    { VFPU_FMSUB, R_SMALL, R_SMALL2, R_SUB },
    { VFPU_FMUL, R_SUB, R_SUB, 0 }
};

static const template_t filler_templates[8] = {
    { VFPU_FADD, R_SAFE, R_SAFE2, 0 },
    { VFPU_FMUL, R_SAFE, R_SAFE2, 0 },
    { VFPU_FCMPLT, R_SUB, R_ONE, 0 },
    { VFPU_FCVTWS, R_SUB, 0, 0 },
    { VFPU_FCVTSW, R_INT, 0, 0 },
    { VFPU_FCMPEQ, R_SUB, R_TINY, 0 },
    { VFPU_FSUB, R_SAFE2, R_SAFE, 0 },
    { VFPU_FMADD, R_SAFE, R_SAFE2, R_ONE }
};

static const uint32_t lane_patterns[12] = {
    0x0001, 0x0002, 0x0020, 0x4000, 0x8000, 0x0003, 0x0030, 0xC000,
    FULL_MASK, 0x5555, 0xAAAA, 0x0C03
};

static uint32_t subnormal_value(void)
{
    uint32_t sign = random_sign();

    return sign | (1 + random_below(0x7FFFFF));
}

static void load_subnormal_data(machine_t *m)
{
    vector_t data[16];
    int lane, reg;

    for (lane = 0; lane < LANES; lane++) {
        uint32_t x = signed_normal(15, 22);
        uint32_t one = normal(126, 127);
        uint32_t edge = 0x00800000u + random_below(0x100);

        data[R_SUB].lane[lane] = subnormal_value();
        data[R_ONE].lane[lane] = one;
        data[R_SMALL].lane[lane] = signed_normal(55, 60);
        data[R_SMALL2].lane[lane] = normal(55, 62);
        data[R_CANCEL_X].lane[lane] = x;
        data[R_CANCEL_C].lane[lane] = nudge(as_bits(as_float(x) * as_float(one)) ^ 0x80000000u, 3);
        data[R_EDGE].lane[lane] = random_sign() | edge;
        data[R_EDGE2].lane[lane] = nudge(data[R_EDGE].lane[lane], 6);
        data[R_SAFE].lane[lane] = normal(127, 133);
        data[R_SAFE2].lane[lane] = signed_normal(127, 133);
        data[R_NEAR_ONE].lane[lane] = 0x3F800000u - random_below(5);
        data[R_MIXED].lane[lane] = lane % 2 ? normal(127, 133) : subnormal_value();
        data[R_TINY].lane[lane] = random_sign();
        data[R_TINY].lane[lane] |= 1 + random_below(7);
        data[R_HALF].lane[lane] = 0x3E800000u + random_below(3) * 0x00400000u;
        data[R_INT].lane[lane] = random_below(2) ? random_below(100) : (uint32_t)next_random();
        data[R_BIG_SUB].lane[lane] = 0x007FFFFFu - random_below(16);
    }
    for (reg = 0; reg < 16; reg++)
        load(m, reg, FULL_MASK, &data[reg]);
    for (reg = 16; reg < REGISTERS; reg++) {
        vector_t v = vector_of(random_below(2) ? subnormal_value : special_value);

        load(m, reg, FULL_MASK, &v);
    }
}

static void apply_template(machine_t *m, const template_t *t, int dst, uint32_t mask)
{
    op(m, t->opcode, dst, t->a, t->b, t->c, mask);
}

static void filler(machine_t *m, int count)
{
    int i;

    for (i = 0; i < count; i++) {
        const template_t *t = &filler_templates[random_below(8)];

        apply_template(m, t, 56 + (int)random_below(8), FULL_MASK);
    }
}

static void dependents(machine_t *m, int first, int second, uint32_t mask)
{
    op(m, VFPU_FMUL, 40 + (int)random_below(8), first, R_ONE, 0, mask);
    op(m, VFPU_FADD, 40 + (int)random_below(8), second, R_SAFE, 0, FULL_MASK);
    op(m, VFPU_FMADD, 48 + (int)random_below(8), first, R_HALF, second, FULL_MASK);
    if (random_below(3) == 0)
        store(m, second);
    else
        op(m, VFPU_FCMPLT, 48 + (int)random_below(8), second, first, 0, FULL_MASK);
}

/*
 * Sum a * b + c whose leading one lies at bit `position` of a frame in which
 * bit 2 is the product's lowest bit: cancellations below the product's top,
 * the product alone at 48 and 49, and an addend in the lowest normal binade
 * above it. Every triple has a subnormal operand or a result that may be tiny,
 * and the sum stays normal, so a wrong normalization shows in the result.
 */
static triple_t position_triple(int position)
{
    triple_t t;
    uint32_t sign = random_sign();
    uint32_t sign_b = random_sign();
    uint64_t x, y;
    int ea, eb, low, shift;

    if (position <= 47) {
        low = 176 - position > 130 ? 176 - position : 130;
        return cancel_triple(position - 1, low + (int)random_below((uint32_t)(175 - low)));
    }

    if (position <= 49) {
        for (;;) {
            x = random_significand();
            y = random_significand();
            if ((x * y >= (1ull << 47)) == (position == 49))
                break;
        }
        split_exponent(130 + (int)random_below(30), &ea, &eb);
        t.a = pack_exact(sign, x, ea - 150);
        t.b = pack_exact(sign_b, y, eb - 150);
        t.c = sign ^ sign_b;
        t.c |= 1 + random_below(0xFF);
        return t;
    }

    /* the addend's top bit sits (exponent sum - 101) places below bit 75 */
    shift = 75 - position;
    x = 0x800000u | (random_fraction() >> 2);
    y = 0x800000u | (random_fraction() >> 2);
    t.c = (sign ^ sign_b ^ 0x80000000u) | 0x00F00000u;
    t.c |= random_fraction() >> 3;
    split_exponent(101 + shift, &ea, &eb);
    t.a = pack_exact(sign, x, ea - 150);
    t.b = pack_exact(sign_b, y, eb - 150);
    return t;
}

/* Products just below 2^-126, where tininess after rounding depends on the mode and sign */
static triple_t boundary_product(int lane)
{
    triple_t t;
    uint32_t sign = random_sign();
    uint32_t sign_b = random_sign();
    uint32_t sign_c = random_sign();
    uint64_t x, y;
    int ea, eb, sum;

    if (lane < 12) {
        do {
            x = random_significand();
            y = ((1ull << 47) - (1ull << 23) + x) / x;
        } while (y >= (1ull << 24) || x * y >= (1ull << 47));
    } else {
        x = 0xFFFFFFu;
        y = 0x800000u;
    }
    sum = lane % 4 == 3 ? 126 + 2 * (int)random_below(2) : 127;
    split_exponent(sum, &ea, &eb);
    t.a = pack_exact(sign, x, ea - 150);
    t.b = pack_exact(sign_b, y, eb - 150);
    t.c = sign_c;
    return t;
}

/* 2^-126 (or just above) against a product near half its last place */
static triple_t boundary_sum(void)
{
    triple_t t;
    uint32_t sign = random_sign();
    uint32_t sign_b = random_sign();
    int ea, eb;

    split_exponent(100 + (int)random_below(7), &ea, &eb);
    t.a = sign | normal((uint32_t)ea, (uint32_t)ea);
    t.b = sign_b | normal((uint32_t)eb, (uint32_t)eb);
    t.c = (sign ^ sign_b ^ 0x80000000u) | 0x00800000u;
    t.c |= random_below(4) == 0 ? random_below(4) : 0;
    return t;
}

/* An addend in the lowest normal binade against a smaller product of the other sign */
static triple_t near_cancel(void)
{
    triple_t t;
    uint32_t sign = random_sign();
    uint32_t sign_b = random_sign();
    int ea, eb;

    split_exponent(98 + (int)random_below(28), &ea, &eb);
    t.a = sign | normal((uint32_t)ea, (uint32_t)ea);
    t.b = sign_b | normal((uint32_t)eb, (uint32_t)eb);
    t.c = (sign ^ sign_b ^ 0x80000000u) | 0x00800000u;
    t.c |= random_below(256);
    return t;
}

/* A normal a with clear low bits and a subnormal b whose bits all fall below the sum's window */
static triple_t lost_addend(void)
{
    triple_t t;
    int ea = 27 + (int)random_below(23);
    uint32_t lost = (uint32_t)(ea - 26);
    uint32_t sign = random_sign();

    t.a = sign | ((uint32_t)ea << 23);
    t.a |= random_fraction() & ~((1u << lost) - 1) & 0x7FFFFFu;
    t.b = random_sign();
    t.b |= 1 + random_below((1u << lost) - 1 > 0 ? (1u << lost) - 1 : 1);
    t.c = random_sign();
    t.c |= random_fraction();
    return t;
}

/* A product far below the smallest normal and a subnormal addend */
static triple_t tiny_product(void)
{
    triple_t t;
    int ea, eb;
    uint32_t sign = random_sign();
    uint32_t sign_b = random_sign();

    split_exponent(40 + (int)random_below(60), &ea, &eb);
    t.a = sign | normal((uint32_t)ea, (uint32_t)ea);
    t.b = sign_b | normal((uint32_t)eb, (uint32_t)eb);
    t.c = subnormal_value();
    return t;
}

/* Differences of close values in the lowest binades */
static triple_t low_difference(void)
{
    triple_t t;
    uint32_t sign = random_sign();
    uint32_t a_bits = 0x800000u | random_fraction();
    uint32_t length = 1 + random_below(23);
    uint32_t step = (1u << (length - 1)) | (random_fraction() & ((1u << (length - 1)) - 1));
    int ea = 2 + (int)random_below(46);

    if (step >= a_bits - 0x800000u)
        step = 1;
    t.a = sign | ((uint32_t)ea << 23) | (a_bits & 0x7FFFFFu);
    t.b = sign | ((uint32_t)ea << 23) | ((a_bits - step) & 0x7FFFFFu);
    t.c = 0;
    return t;
}

/* Subnormal products exactly halfway or a quarter off a subnormal */
static triple_t subnormal_tie(void)
{
    triple_t t;
    static const uint32_t factors[4] = { 0x3F000000u, 0x3E800000u, 0x3F400000u, 0x3EC00000u };
    uint32_t sign = random_sign();
    uint32_t choice = random_below(4);

    t.a = sign | factors[choice];
    t.b = random_sign();
    t.b |= 1 + random_below(0x3FFF);
    t.c = 0;
    return t;
}

/*
 * Tininess edges, cancellation at every depth and addend alignment through the
 * assist, in every rounding mode, each result stored as soon as it is written.
 */
static void assist_edges(machine_t *m, int ftz)
{
    triple_t lanes[LANES];
    int set, lane, rm, step, position, i;

    drain(m);
    for (set = 0; set < 8; set++) {
        for (lane = 0; lane < LANES; lane++) {
            switch (set) {
            case 0:
                lanes[lane] = boundary_product(lane);
                break;
            case 1:
                lanes[lane] = boundary_sum();
                break;
            case 2:
                lanes[lane] = near_cancel();
                break;
            case 3:
                lanes[lane] = lost_addend();
                break;
            case 4:
                lanes[lane] = tiny_product();
                break;
            case 5:
                lanes[lane] = cancel_triple(1 + (int)random_below(46), 130 + (int)random_below(45));
                break;
            case 6:
                lanes[lane] = low_difference();
                break;
            default:
                lanes[lane] = subnormal_tie();
                break;
            }
        }
        load_triples(m, 40 + 3 * set, lanes);
    }

    for (rm = 0; rm < 8; rm++) {
        static const int opcodes[8][2] = {
            { VFPU_FMUL, VFPU_FNMADD }, { VFPU_FMADD, VFPU_FNMADD }, { VFPU_FMADD, VFPU_FNMADD },
            { VFPU_FADD, VFPU_FSUB }, { VFPU_FMSUB, VFPU_FNMSUB }, { VFPU_FMADD, VFPU_FNMADD },
            { VFPU_FSUB, VFPU_FADD }, { VFPU_FMUL, VFPU_FMUL }
        };

        set_mode(m, rm, ftz);
        for (set = 0; set < 8; set++) {
            op_stored(m, opcodes[set][0], 16 + 2 * set, 40 + 3 * set);
            if (set != 7 || rm % 2 == 0)
                op_stored(m, opcodes[set][1], 17 + 2 * set, 40 + 3 * set);
        }
        if (rm == 7) {
            op_stored(m, VFPU_FNMSUB, 32, 52);
            op_stored(m, VFPU_FMADD, 33, 52);
        }
    }

    /*
     * Tininess of one lane at a time, because the completion ORs the flags of
     * every lane and one lane's missing UF would not show
     */
    for (rm = VFPU_RDN; rm <= VFPU_RUP; rm++) {
        set_mode(m, rm, ftz);
        for (set = 0; set < 2; set++) {
            for (i = 0; i < 2; i++) {
                for (lane = 0; lane < LANES; lane++)
                    op(m, i ? VFPU_FNMADD : (set ? VFPU_FMADD : VFPU_FMUL), 34 + 2 * set + i,
                       40 + 3 * set, 41 + 3 * set, 42 + 3 * set, 1u << lane);
                store(m, 34 + 2 * set + i);
            }
        }
    }

    /* Leading one of the sum at every position, in every slice */
    set_mode(m, VFPU_RDN, ftz);
    for (step = 0; step < 37; step++) {
        for (lane = 0; lane < LANES; lane++) {
            position = 2 + (2 * step + lane) % 74;
            lanes[lane] = position_triple(position);
        }
        i = 40 + 3 * (step % 8);
        load_triples(m, i, lanes);
        op_stored(m, step % 2 ? VFPU_FNMADD : VFPU_FMADD, 16 + step % 16, i);
        if (step % 3 == 0)
            op_stored(m, VFPU_FMSUB, 32 + step % 8, i);
    }
    set_mode(m, VFPU_RNE, ftz);
}

static void subnormal_program(const char *name, int ftz)
{
    machine_t m;
    int index, pattern, i, gap, spacing, run, length;

    begin_case(&m, name, ftz ? 4 : 3);
    load_subnormal_data(&m);
    if (ftz)
        set_mode(&m, VFPU_RNE, 1);

    /* Single ops in every lane pattern, each followed by a dependent */
    for (index = 0; index < 10; index++) {
        for (pattern = 0; pattern < 12; pattern += 1 + (index % 2)) {
            drain(&m);
            apply_template(&m, &assist_templates[index], 16 + index, lane_patterns[pattern]);
            if (pattern % 3 == 0)
                op(&m, VFPU_FADD, 26 + index, 16 + index, R_SAFE, 0, FULL_MASK);
        }
    }

    /* Back to back, independent and dependent, in one lane and across slices */
    for (i = 0; i < 24; i++) {
        uint32_t mask = lane_patterns[random_below(12)];
        const template_t *first = &assist_templates[random_below(10)];
        const template_t *second = &assist_templates[random_below(10)];

        drain(&m);
        apply_template(&m, first, 16, mask);
        apply_template(&m, second, 17, i % 2 ? mask : lane_patterns[random_below(12)]);
        if (i % 3 == 0)
            op(&m, VFPU_FMUL, 18, 16, 17, 0, mask);
        else if (i % 3 == 1)
            apply_template(&m, &assist_templates[random_below(10)], 18, mask);
        else
            store(&m, 16);
    }

    /* Long runs into one slice's ordering queue */
    for (run = 0; run < 6; run++) {
        uint32_t mask = run < 2 ? 0x0003u << (2 * run) : run < 4 ? 0x0100u << (run - 2) : FULL_MASK;

        length = 20 + 6 * run;
        drain(&m);
        for (i = 0; i < length; i++) {
            int dst = 16 + (i % 12);

            if (run % 2 == 1 && i % 5 == 4)
                op(&m, VFPU_FMUL, dst, 16 + ((i + 11) % 12), R_ONE, 0, mask);
            else if (run >= 4 && i % 7 == 3)
                apply_template(&m, &filler_templates[random_below(8)], dst, FULL_MASK);
            else
                apply_template(&m, &assist_templates[(i + run) % 10], dst, mask);
        }
        store(&m, 16 + ((length - 1) % 12));
    }

    /* Two independent assisted ops and their dependents at every spacing */
    for (gap = 0; gap <= 8; gap++) {
        for (spacing = 0; spacing <= 8; spacing++) {
            int first_dst = 30 + (gap + spacing) % 5;
            int second_dst = 35 + (gap + spacing) % 5;
            uint32_t first_mask = lane_patterns[(gap + 2 * spacing) % 12];
            uint32_t second_mask;

            switch ((gap + spacing) % 4) {
            case 0:
                second_mask = first_mask;
                break;
            case 1:
                second_mask = 0x0001u << random_below(16);
                break;
            case 2:
                second_mask = 0x0003u << (2 * random_below(8));
                break;
            default:
                second_mask = FULL_MASK;
                break;
            }
            drain(&m);
            apply_template(&m, &assist_templates[(gap + spacing) % 10], first_dst, first_mask);
            filler(&m, gap);
            apply_template(&m, &assist_templates[(3 * gap + spacing + 1) % 10], second_dst, second_mask);
            filler(&m, spacing);
            dependents(&m, first_dst, second_dst, first_mask | second_mask);
        }
    }

    assist_edges(&m, ftz);
    finish_case(&m);
}

/* Conversions and compares */
static uint32_t conversion_value(void)
{
    uint32_t sign = random_sign();

    switch (random_below(8)) {
    case 0:
        return sign | as_bits((float)random_below(1u << 23) + 0.5f);
    case 1:
        return sign | as_bits((float)random_below(64) + 0.5f);
    case 2:
        return nudge(sign | 0x4F000000u, 4);
    case 3:
        return sign | normal(100, 126);
    case 4:
        return special_value();
    case 5:
        return conversion_values[random_below(32)];
    default:
        return sign | normal(120, 160);
    }
}

static uint32_t integer_value(void)
{
    uint32_t value, shift;

    switch (random_below(6)) {
    case 0:
        return (uint32_t)next_random();
    case 1:
        shift = random_below(32);
        return (uint32_t)(next_random() >> (32 + shift));
    case 2:
        shift = random_below(32);
        return 0u - (uint32_t)(next_random() >> (32 + shift));
    case 3:
        value = 1u << (24 + random_below(7));
        value += random_below(64);
        return value ^ (random_below(2) ? 0xFFFFFFFFu : 0);
    default:
        return integer_values[random_below(32)];
    }
}

static void case_convert_compare(void)
{
    static const int modes[13][2] = {
        { 0, 0 }, { 1, 0 }, { 2, 0 }, { 3, 0 }, { 4, 0 }, { 5, 0 }, { 6, 0 }, { 7, 0 },
        { 0, 1 }, { 1, 1 }, { 2, 1 }, { 3, 1 }, { 4, 1 }
    };
    machine_t m;
    int reg, block, step, lane;

    begin_case(&m, "convert_compare", 5);
    m.noise = 1;

    /* r0..r31 floats, r32..r47 integers, r16..r31 pairs of r0..r15 */
    for (reg = 0; reg < 16; reg++) {
        vector_t v = vector_of(conversion_value);
        load(&m, reg, FULL_MASK, &v);
    }
    for (reg = 16; reg < 32; reg++) {
        vector_t v = m.reg[reg - 16];

        for (lane = 0; lane < LANES; lane++) {
            switch (random_below(5)) {
            case 0:
                break;
            case 1:
                v.lane[lane] = (v.lane[lane] & 0x7FFFFFFFu) == 0 || random_below(2) ? v.lane[lane] ^ 0x80000000u : v.lane[lane];
                break;
            case 2:
                v.lane[lane] = nudge(v.lane[lane], 1);
                break;
            default:
                v.lane[lane] = special_value();
                break;
            }
        }
        load(&m, reg, FULL_MASK, &v);
    }
    for (reg = 32; reg < 48; reg++) {
        vector_t v = vector_of(integer_value);
        load(&m, reg, FULL_MASK, &v);
    }
    for (reg = 48; reg < REGISTERS; reg++) {
        vector_t v = vector_of(special_value);
        load(&m, reg, FULL_MASK, &v);
    }

    for (block = 0; block < 13; block++) {
        set_mode(&m, modes[block][0], modes[block][1]);
        for (step = 0; step < 180; step++) {
            int dst = 48 + (int)random_below(16);
            int first = (int)random_below(16);
            int choice = (int)random_below(10);
            uint32_t mask = random_below(4) ? FULL_MASK : random_mask();

            if (choice < 3)
                op(&m, VFPU_FCVTWS, dst, random_below(4) ? first + 16 * (int)random_below(2) : dst, 0, 0, mask);
            else if (choice < 6)
                op(&m, VFPU_FCVTSW, dst, random_below(4) ? 32 + (int)random_below(16) : 48 + (int)random_below(16), 0, 0, mask);
            else {
                int opcode = VFPU_FCMPEQ + (int)random_below(3);
                int second = random_below(4) ? first + 16 : (int)random_below(32);

                op(&m, opcode, dst, first, second, 0, mask);
            }
        }
    }
    finish_case(&m);
}

/* FRECPE and FRSQRTE among ordinary ops */
static void case_reserved(const char *name, int revision)
{
    static const unsigned masks[6] = { 0x1F, 0x0F, 0x00, 0x1E, 0x10, 0x0E };
    machine_t m;
    int reg, block, step;

    begin_case(&m, name, 6);
    m.revision = revision;
    m.noise = 1;
    for (reg = 0; reg < REGISTERS; reg++) {
        vector_t v = vector_of(special_value);
        load(&m, reg, FULL_MASK, &v);
    }

    /* Register read-back */
    ring_write(&m, CTRL, 0xF5);
    ring_read(&m, CTRL);
    ring_write(&m, XMASK, 0x0A);
    ring_read(&m, XMASK);
    ring_write(&m, XFLAGS, 0x1F);
    ring_read(&m, XFLAGS);

    for (block = 0; block < 6; block++) {
        ring_write(&m, XMASK, masks[block]);
        set_mode(&m, (int)random_below(8), block == 4);
        for (step = 0; step < 110; step++) {
            int dst = (int)random_below(REGISTERS);
            int opcode;
            uint32_t mask = random_mask();

            if (random_below(10) < 4)
                opcode = VFPU_FRECPE + (int)random_below(2);
            else if (random_below(8) == 0)
                opcode = VFPU_FCMPEQ + (int)random_below(5);
            else
                opcode = random_arithmetic_opcode();
            if (step % 16 == 0)
                mask = step % 32 == 0 ? 0 : FULL_MASK;
            op_drawn(&m, opcode, dst, 0, REGISTERS, 0, REGISTERS, 0, REGISTERS, mask);
            if (step % 37 == 36)
                store(&m, dst);
        }
        ring_read(&m, XFLAGS);
        ring_write(&m, XFLAGS, random_below(32));
    }
    finish_case(&m);
}

/* Dependencies through registers */
static uint32_t tame_value(void)
{
    return signed_normal(125, 129);
}

static void case_dependency(void)
{
    machine_t m;
    int reg, chain, i, group, writes, count;

    begin_case(&m, "dependency", 7);
    m.noise = 1;

    /* r0..r7 tame, r8..r11 subnormal, r12..r15 integers, others random */
    for (reg = 0; reg < REGISTERS; reg++) {
        vector_t v;

        if (reg < 8)
            v = vector_of(tame_value);
        else if (reg < 12)
            v = vector_of(subnormal_value);
        else if (reg < 16)
            v = vector_of(integer_value);
        else
            v = vector_of(special_value);
        load(&m, reg, FULL_MASK, &v);
    }

    /* Read right after write */
    for (chain = 0; chain < 24; chain++) {
        int dst = 16 + chain % 8;
        int length = 8 + (int)random_below(8);

        if (chain == 12)
            set_mode(&m, VFPU_RDN, 0);
        op_drawn(&m, random_arithmetic_opcode(), dst, 0, 8, 0, 12, 0, 8, FULL_MASK);
        for (i = 0; i < length; i++) {
            int next = random_below(3) ? dst : 16 + (int)random_below(16);
            int opcode = random_below(6) ? random_arithmetic_opcode() : VFPU_FCMPEQ + (int)random_below(5);
            int other = (int)random_below(12);

            int tame = (int)random_below(8);
            uint32_t mask = random_below(5) ? FULL_MASK : random_mask();

            if (random_below(2))
                op(&m, opcode, next, dst, other, tame, mask);
            else
                op(&m, opcode, next, other, dst, dst, mask);
            dst = next;
        }
        if (chain % 2)
            store(&m, dst);
    }
    set_mode(&m, VFPU_RNE, 0);

    /* Several writes to one register in flight */
    for (group = 0; group < 40; group++) {
        int dst = 32 + group % 6;

        writes = 2 + (int)random_below(5);
        for (i = 0; i < writes; i++) {
            uint32_t mask = random_below(2) ? FULL_MASK : random_mask();

            if (random_below(5) == 0) {
                vector_t v = vector_of(tame_value);
                load(&m, dst, mask, &v);
            } else {
                op_drawn(&m, random_arithmetic_opcode(), dst, 0, 12, 0, 8, 0, 12, mask);
            }
        }
        if (group % 3 == 0)
            store(&m, dst);
        else
            op(&m, VFPU_FADD, 38 + group % 4, dst, (int)random_below(8), 0, FULL_MASK);
    }

    /* Older reads against younger writes */
    for (group = 0; group < 30; group++) {
        int reg_a = 40 + group % 4;
        int reg_b = 44 + group % 4;

        op_drawn(&m, VFPU_FMADD, reg_b, reg_a, 1, 0, 8, 0, 8, FULL_MASK);
        op_drawn(&m, random_arithmetic_opcode(), reg_a, 0, 12, 0, 8, 0, 8, FULL_MASK);
        if (group % 2)
            store(&m, reg_a);
        op(&m, VFPU_FSUB, reg_b, reg_a, reg_b, 0, FULL_MASK);
    }

    /* Loads and arithmetic writing one register, stores right after writes */
    for (group = 0; group < 60; group++) {
        int dst = 48 + group % 5;
        vector_t v = vector_of(group % 2 ? tame_value : subnormal_value);

        switch (group % 6) {
        case 0:
            load(&m, dst, FULL_MASK, &v);
            op(&m, VFPU_FADD, dst, dst, (int)random_below(8), 0, FULL_MASK);
            store(&m, dst);
            break;
        case 1:
            op_drawn(&m, VFPU_FMUL, dst, 0, 12, 0, 8, 0, 1, FULL_MASK);
            load(&m, dst, FULL_MASK, &v);
            store(&m, dst);
            break;
        case 2:
            op_drawn(&m, VFPU_FMADD, dst, 0, 12, 0, 8, 0, 12, FULL_MASK ^ (1u << (group % LANES)));
            store(&m, dst);
            load(&m, dst, random_mask(), &v);
            op(&m, VFPU_FMUL, 53, dst, dst, 0, FULL_MASK);
            break;
        case 3:
            store(&m, dst);
            op(&m, VFPU_FSUB, dst, dst, (int)random_below(8), 0, FULL_MASK);
            store(&m, dst);
            store(&m, dst);
            break;
        case 4:
            load(&m, dst, FULL_MASK, &v);
            load(&m, dst, random_mask(), &v);
            op(&m, VFPU_FCVTWS, dst, dst, 0, 0, FULL_MASK);
            op(&m, VFPU_FCVTSW, dst, dst, 0, 0, FULL_MASK);
            store(&m, dst);
            break;
        default:
            op_drawn(&m, VFPU_FMUL, dst, 8, 4, 0, 8, 0, 1, FULL_MASK);
            store(&m, dst);
            op(&m, VFPU_FADD, dst, dst, 8 + (int)random_below(4), 0, FULL_MASK);
            store(&m, dst);
            break;
        }
    }

    /* Random traffic on six registers */
    for (count = 0; count < 1000; count++) {
        int dst = 54 + (int)random_below(6);
        int choice = (int)random_below(20);

        if (choice == 0) {
            vector_t v = vector_of(random_below(2) ? tame_value : subnormal_value);
            load(&m, dst, random_below(3) ? FULL_MASK : random_mask(), &v);
        } else if (choice == 1) {
            store(&m, dst);
        } else if (choice == 2) {
            op_drawn(&m, VFPU_FCMPEQ + (int)random_below(5), dst, 54, 6, 54, 6, 0, 1, FULL_MASK);
        } else {
            int opcode = random_arithmetic_opcode();
            int src_a = 54 + (int)random_below(6);
            int src_b = random_below(2) ? 54 + (int)random_below(6) : (int)random_below(12);
            int src_c = random_below(2) ? 54 + (int)random_below(6) : (int)random_below(8);
            uint32_t mask = random_below(4) ? FULL_MASK : random_mask();

            op(&m, opcode, dst, src_a, src_b, src_c, mask);
        }
        if (count == 500)
            set_mode(&m, VFPU_RMM, 0);
    }
    finish_case(&m);
}

/* Interleaved loads and stores */
static void case_loadstore(void)
{
    machine_t m;
    int reg, burst, i, length;

    begin_case(&m, "loadstore", 8);
    m.noise = 1;
    for (reg = 0; reg < REGISTERS; reg++) {
        vector_t v = vector_of(special_value);
        load(&m, reg, FULL_MASK, &v);
    }

    for (burst = 0; burst < 260; burst++) {
        int target = (int)random_below(REGISTERS);
        vector_t v = vector_of(special_value);

        length = 1 + (int)random_below(8);
        switch (burst % 7) {
        case 0:
            for (i = 0; i < length; i++) {
                v = vector_of(special_value);
                load(&m, (int)random_below(REGISTERS), FULL_MASK, &v);
            }
            break;
        case 1:
            for (i = 0; i < length; i++)
                store(&m, (int)random_below(REGISTERS));
            break;
        case 2:
            load(&m, target, FULL_MASK, &v);
            store(&m, target);
            break;
        case 3:
            store(&m, target);
            load(&m, target, FULL_MASK, &v);
            store(&m, target);
            break;
        case 4:
            for (i = 0; i < length; i++) {
                if (i % 2) {
                    store(&m, target);
                } else {
                    v = vector_of(special_value);
                    load(&m, target, random_below(2) ? FULL_MASK : random_mask(), &v);
                }
            }
            break;
        case 5:
            load(&m, target, FULL_MASK, &v);
            op_drawn(&m, random_arithmetic_opcode(), target, target, 1, 0, REGISTERS, 0, REGISTERS, FULL_MASK);
            store(&m, target);
            break;
        default:
            for (i = 0; i < length; i++) {
                v = vector_of(special_value);
                load(&m, (int)random_below(REGISTERS), FULL_MASK, &v);
                store(&m, (int)random_below(REGISTERS));
            }
            break;
        }
    }
    finish_case(&m);
}

/* FRECPE and FRSQRTE of the final revision */
static const uint32_t estimate_corners[2][LANES] = {
    {
        0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC12345,
        0x7F800001, 0xFFBFFFFF, 0x00600000, 0x80600000, 0x00000001, 0x807FFFFF,
        0x801FFFFF, 0x803FFFFF, 0x00200000, 0x80800000
    },
    {
        0x7F7FFFFF, 0xFF000000, 0x7E800000, 0xFEFFFFFF, 0x7E7FFFFF, 0x3F800000,
        0xBF800000, 0x40800000, 0x3F7FFFFF, 0x40000000, 0x00800000, 0x3FFFFFFF,
        0xC0490FDB, 0x5F800000, 0x20000000, 0x80000001
    }
};

static void estimate_pair(machine_t *m, int first, int dst, uint32_t mask)
{
    op(m, VFPU_FRECPE, dst, first, 0, 0, mask);
    store(m, dst);
    op(m, VFPU_FRSQRTE, dst + 1, first, 0, 0, mask);
    store(m, dst + 1);
}

static void case_estimate_specials(void)
{
    static const unsigned masks[4] = { 0x1F, 0x00, 0x17, 0x0D };
    machine_t m;
    vector_t v;
    int reg, rm, ftz, half, lane, opcode;

    begin_case(&m, "estimate_specials", 9);
    m.revision = VFPU_FINAL;
    m.noise = 1;

    /* r0, r1: corner values; r2..r33: their rotations, each corner in every lane */
    for (half = 0; half < 2; half++) {
        for (lane = 0; lane < LANES; lane++)
            v.lane[lane] = estimate_corners[half][lane];
        load(&m, half, FULL_MASK, &v);
    }
    for (reg = 2; reg < 34; reg++) {
        for (lane = 0; lane < LANES; lane++) {
            int corner = (reg - 2 + lane) % 32;

            v.lane[lane] = estimate_corners[corner / 16][corner % 16];
        }
        load(&m, reg, FULL_MASK, &v);
    }
    for (reg = 34; reg < REGISTERS; reg++) {
        v = vector_of(special_value);
        load(&m, reg, FULL_MASK, &v);
    }

    /*
     * Both corner sets in every CTRL.rm value, and the overflow lanes alone.
     * With flush-to-zero nothing can overflow, so two modes are enough there.
     */
    for (ftz = 0; ftz < 2; ftz++) {
        for (rm = 0; rm < (ftz ? 2 : 8); rm++) {
            if (rm % 2 == 0)
                ring_write(&m, XMASK, masks[(rm / 2 + ftz) % 4]);
            set_mode(&m, rm, ftz);
            estimate_pair(&m, 0, 34, FULL_MASK);
            estimate_pair(&m, 1, 36, FULL_MASK);
            op(&m, VFPU_FRECPE, 38, 0, 0, 0, 0x1400);
            store(&m, 38);
        }
        ring_read(&m, XFLAGS);
        ring_write(&m, XFLAGS, 0x1F);
    }
    ring_write(&m, XMASK, 0x1F);

    /*
     * One lane at a time, because the completion ORs the flags of every lane
     * and one lane's missing flag would not show
     */
    for (ftz = 0; ftz < 2; ftz++) {
        set_mode(&m, VFPU_RNE, ftz);
        for (opcode = VFPU_FRECPE; opcode <= VFPU_FRSQRTE; opcode++) {
            for (half = 0; half < 2; half++) {
                int dst = 40 + 4 * ftz + 2 * (opcode - VFPU_FRECPE) + half;

                for (lane = 0; lane < LANES; lane++)
                    op(&m, opcode, dst, half, 0, 0, 1u << lane);
                store(&m, dst);
            }
        }
    }

    /* Every corner in every lane, the root estimate overwriting its operand */
    set_mode(&m, VFPU_RNE, 0);
    for (reg = 2; reg < 34; reg++) {
        op(&m, VFPU_FRECPE, 48 + reg % 8, reg, 0, 0, FULL_MASK);
        store(&m, 48 + reg % 8);
        op(&m, VFPU_FRSQRTE, reg, reg, 0, 0, FULL_MASK);
    }

    /* Partial and empty masks */
    op(&m, VFPU_FRECPE, 56, 0, 0, 0, 0);
    op(&m, VFPU_FRSQRTE, 57, 1, 0, 0, 0x00F0);
    op(&m, VFPU_FRECPE, 0, 0, 0, 0, 0x0F0F);
    op(&m, VFPU_FRSQRTE, 0, 0, 0, 0, 0xC003);
    finish_case(&m);
}

/*
 * A value whose normalized fraction is fraction (23 bits), with leading zeros
 * of a subnormal encoding, or the given biased exponent when leading is negative
 */
static uint32_t with_fraction(uint32_t sign, int exponent, int leading, uint32_t fraction)
{
    if (leading < 0)
        return sign | ((uint32_t)exponent << 23) | (fraction & 0x7FFFFFu);
    return sign | (0x400000u >> leading) | ((fraction & 0x7FFFFFu) >> (leading + 1));
}

static uint32_t low_bits(int set, int width)
{
    uint32_t all = (1u << width) - 1;

    if (set == 0)
        return 0;
    if (set == 1)
        return all;
    return random_fraction() & all;
}

/*
 * Operand for table entry index. Sets 0 to 2 take the lane path with the low
 * fraction bits clear, set and random. Set 3 reaches the entry through the
 * assist from a subnormal operand. Set 4 does so from an operand of FRECPE
 * with a subnormal result, and for FRSQRTE from subnormals with up to 22
 * leading zeros, which may shift low index bits out.
 */
static uint32_t table_operand(int opcode, int set, int index, int lane)
{
    uint32_t sign = opcode == VFPU_FRECPE ? random_sign() : 0;
    uint32_t low, exponent;
    int parity, leading;

    if (opcode == VFPU_FRECPE) {
        low = low_bits(set % 3, 16);
        if (set < 3) {
            exponent = 1 + random_below(252);
            return with_fraction(sign, (int)exponent, -1, ((uint32_t)index << 16) | low);
        }
        if (set == 3)
            return with_fraction(sign, 0, lane % 2, ((uint32_t)index << 16) | low);
        exponent = 253 + random_below(2);
        return with_fraction(sign, (int)exponent, -1, ((uint32_t)index << 16) | low);
    }

    parity = index >> 6;
    low = low_bits(set % 3, 17);
    if (set < 3) {
        exponent = 2 * (1 + random_below(126)) - (uint32_t)parity;
        return with_fraction(0, (int)exponent, -1, ((uint32_t)(index & 63) << 17) | low);
    }
    if (set == 3)
        leading = parity + 2 * (int)random_below(8);
    else
        leading = (int)random_below(23);
    return with_fraction(0, 0, leading, ((uint32_t)(index & 63) << 17) | low);
}

#define TABLE_VECTORS 80

/*
 * Every entry of both tables in the lanes, three times in lanes five apart,
 * and through the assist
 */
static void case_estimate_tables(void)
{
    static vector_t operands[TABLE_VECTORS];
    static int opcodes[TABLE_VECTORS];
    machine_t m;
    int count = 0;
    int opcode, set, row, lane, slot, k;

    begin_case(&m, "estimate_tables", 10);
    m.revision = VFPU_FINAL;
    m.noise = 1;

    for (set = 0; set < 5; set++) {
        for (opcode = VFPU_FRECPE; opcode <= VFPU_FRSQRTE; opcode++) {
            for (row = 0; row < 8; row++) {
                for (lane = 0; lane < LANES; lane++) {
                    int index = 16 * row + (lane + 5 * set) % LANES;

                    operands[count].lane[lane] = table_operand(opcode, set, index, lane);
                }
                opcodes[count] = opcode;
                count++;
            }
        }
    }

    /* r0..r31: operands, r32..r63: estimates */
    for (slot = 0; slot < 32; slot++)
        load(&m, slot, FULL_MASK, &operands[slot]);
    for (slot = 32; slot < REGISTERS; slot++) {
        vector_t v = vector_of(special_value);

        load(&m, slot, FULL_MASK, &v);
    }

    for (k = 0; k < TABLE_VECTORS; k++) {
        slot = k % 32;
        if (k % 16 == 0)
            set_mode(&m, (int)random_below(8), 0);
        if (k >= 32)
            load(&m, slot, FULL_MASK, &operands[k]);
        op(&m, opcodes[k], 32 + slot, slot, 0, 0, FULL_MASK);
        if (k + 32 < TABLE_VECTORS)
            store(&m, 32 + slot);
    }
    finish_case(&m);
}

/* Subnormal operands and results of the estimates, alone and with the FMA's */
enum {
    E_SUB, E_POS_SUB, E_BIG, E_TINY, E_EDGE, E_ONE, E_SAFE, E_MIXED, E_SMALL, E_SMALL2, E_HALF
};

static const template_t estimate_assist_templates[10] = {
    { VFPU_FRECPE, E_SUB, 0, 0 },
    { VFPU_FRECPE, E_BIG, 0, 0 },
    { VFPU_FRSQRTE, E_POS_SUB, 0, 0 },
    { VFPU_FRSQRTE, E_SUB, 0, 0 },
    { VFPU_FRECPE, E_TINY, 0, 0 },
    { VFPU_FRECPE, E_EDGE, 0, 0 },
    { VFPU_FRSQRTE, E_EDGE, 0, 0 },
    { VFPU_FMUL, E_SMALL, E_SMALL2, 0 },
    { VFPU_FRECPE, E_MIXED, 0, 0 },
    { VFPU_FRSQRTE, E_MIXED, 0, 0 }
};

static const template_t estimate_fillers[6] = {
    { VFPU_FRECPE, E_SAFE, 0, 0 },
    { VFPU_FRSQRTE, E_SAFE, 0, 0 },
    { VFPU_FADD, E_SAFE, E_ONE, 0 },
    { VFPU_FMUL, E_SAFE, E_HALF, 0 },
    { VFPU_FMADD, E_SAFE, E_HALF, E_ONE },
    { VFPU_FCMPLT, E_SUB, E_ONE, 0 }
};

static void estimate_filler(machine_t *m, int count)
{
    int i;

    for (i = 0; i < count; i++) {
        const template_t *t = &estimate_fillers[random_below(6)];

        apply_template(m, t, 56 + (int)random_below(8), FULL_MASK);
    }
}

static void load_estimate_data(machine_t *m)
{
    vector_t data[11];
    int lane, reg;

    for (lane = 0; lane < LANES; lane++) {
        int leading = (int)random_below(23);
        uint32_t sign = random_sign();

        data[E_SUB].lane[lane] = subnormal_value();
        data[E_POS_SUB].lane[lane] = with_fraction(0, 0, leading, random_fraction());
        data[E_BIG].lane[lane] = sign | normal(253, 254);
        data[E_TINY].lane[lane] = random_sign();
        data[E_TINY].lane[lane] |= 1 + random_below(0x1FFFFF);
        if (lane % 4 < 2)
            data[E_EDGE].lane[lane] = lane % 2 ? 0x80600000u : 0x00600000u;
        else
            data[E_EDGE].lane[lane] = with_fraction(sign, 0, lane % 2, random_fraction());
        data[E_ONE].lane[lane] = normal(126, 127);
        data[E_SAFE].lane[lane] = signed_normal(100, 150);
        data[E_MIXED].lane[lane] = lane % 2 ? signed_normal(120, 135) : subnormal_value();
        data[E_SMALL].lane[lane] = signed_normal(55, 60);
        data[E_SMALL2].lane[lane] = normal(55, 62);
        data[E_HALF].lane[lane] = 0x3F000000u;
    }
    for (reg = 0; reg < 11; reg++)
        load(m, reg, FULL_MASK, &data[reg]);
    for (reg = 11; reg < REGISTERS; reg++) {
        vector_t v = vector_of(random_below(2) ? subnormal_value : special_value);

        load(m, reg, FULL_MASK, &v);
    }
}

/* Overflow and subnormal results of FRECPE in every CTRL.rm value, each stored at once */
static void estimate_rounding(machine_t *m, int ftz)
{
    int rm;

    for (rm = 0; rm < 8; rm++) {
        set_mode(m, rm, ftz);
        op(m, VFPU_FRECPE, 40 + rm % 4, E_TINY, 0, 0, FULL_MASK);
        store(m, 40 + rm % 4);
        op(m, VFPU_FRECPE, 44 + rm % 4, E_BIG, 0, 0, FULL_MASK);
        store(m, 44 + rm % 4);
    }
}

static void case_estimate_subnormal(void)
{
    machine_t m;
    int index, pattern, i, gap, run;

    begin_case(&m, "estimate_subnormal", 11);
    m.revision = VFPU_FINAL;
    load_estimate_data(&m);

    /* Single ops in six lane patterns, some followed by a dependent */
    for (index = 0; index < 10; index++) {
        for (pattern = 0; pattern < 12; pattern += 2) {
            drain(&m);
            apply_template(&m, &estimate_assist_templates[index], 16 + index, lane_patterns[pattern]);
            if (pattern % 4 == 0)
                op(&m, VFPU_FMUL, 26 + index, 16 + index, E_ONE, 0, FULL_MASK);
        }
    }

    /* Back to back in both lanes of one slice, and across slices */
    for (i = 0; i < 16; i++) {
        uint32_t mask = i % 4 == 3 ? FULL_MASK : 0x0003u << (2 * random_below(8));
        const template_t *first = &estimate_assist_templates[random_below(10)];
        const template_t *second = &estimate_assist_templates[random_below(10)];

        drain(&m);
        apply_template(&m, first, 16, mask);
        apply_template(&m, second, 17, mask);
        if (i % 3 == 0)
            op(&m, VFPU_FRECPE, 18, 16, 0, 0, mask);
        else if (i % 3 == 1)
            apply_template(&m, &estimate_assist_templates[random_below(10)], 18, mask);
        else
            store(&m, 17);
    }

    /* Runs into one slice's ordering queue, FMA and estimate assists mixed */
    for (run = 0; run < 2; run++) {
        uint32_t mask = run ? 0x0100u : 0x0003u << 6;

        drain(&m);
        for (i = 0; i < 24; i++) {
            int dst = 16 + (i % 12);

            if (i % 4 == 3)
                apply_template(&m, &estimate_fillers[random_below(6)], dst, FULL_MASK);
            else
                apply_template(&m, &estimate_assist_templates[(i + 3 * run) % 10], dst, mask);
        }
        store(&m, 16 + 23 % 12);
    }

    /* Two assisted ops and their dependents, eight ops between them in all */
    for (gap = 0; gap <= 8; gap += 2) {
        int spacing = 8 - gap;
        uint32_t mask = lane_patterns[(5 + gap) % 12];

        drain(&m);
        apply_template(&m, &estimate_assist_templates[gap % 10], 30, mask);
        estimate_filler(&m, gap);
        apply_template(&m, &estimate_assist_templates[(gap + 3) % 10], 31, gap % 4 ? mask : FULL_MASK);
        estimate_filler(&m, spacing);
        op(&m, VFPU_FRSQRTE, 32, 30, 0, 0, mask);
        op(&m, VFPU_FMADD, 33, 31, E_HALF, 30, FULL_MASK);
        op(&m, VFPU_FRECPE, 34, 31, 0, 0, FULL_MASK);
        store(&m, 34);
    }

    estimate_rounding(&m, 0);

    /* The same operands with flush-to-zero */
    set_mode(&m, VFPU_RNE, 1);
    for (index = 0; index < 10; index++)
        for (pattern = 0; pattern < 3; pattern++)
            apply_template(&m, &estimate_assist_templates[index], 16 + index, lane_patterns[8 + pattern]);
    estimate_rounding(&m, 1);
    set_mode(&m, VFPU_RNE, 0);
    finish_case(&m);
}

/* Estimates among FMAs at full rate, with Newton-Raphson steps on them */
static uint32_t positive_tame(void)
{
    return normal(100, 150);
}

static void case_estimate_mixed(void)
{
    static const int modes[4][2] = { { 0, 0 }, { 2, 0 }, { 3, 1 }, { 4, 0 } };
    machine_t m;
    vector_t v;
    int reg, block, chain, step, lane;

    begin_case(&m, "estimate_mixed", 12);
    m.revision = VFPU_FINAL;
    m.noise = 1;

    /* r0..r7 tame, r8 one, r9 one half, r10 one and a half, r11..r15 positive, r16..r23 special */
    for (reg = 0; reg < REGISTERS; reg++) {
        if (reg < 8) {
            v = vector_of(tame_value);
        } else if (reg < 11) {
            for (lane = 0; lane < LANES; lane++)
                v.lane[lane] = reg == 8 ? 0x3F800000u : reg == 9 ? 0x3F000000u : 0x3FC00000u;
        } else if (reg < 16) {
            v = vector_of(positive_tame);
        } else if (reg < 20) {
            v = vector_of(special_value);
        } else if (reg < 24) {
            v = vector_of(subnormal_value);
        } else {
            v = vector_of(special_value);
        }
        load(&m, reg, FULL_MASK, &v);
    }

    for (block = 0; block < 4; block++) {
        set_mode(&m, modes[block][0], modes[block][1]);
        if (block == 2)
            ring_write(&m, XMASK, 0x0E);

        /*
         * Six chains side by side, so that no dependent comes closer than six
         * ops to its producer, the shortest distance at which it issues
         * without a wait
         */
        for (chain = 0; chain < 6; chain++)
            op(&m, VFPU_FRECPE, 24 + chain, chain + block % 3, 0, 0, FULL_MASK);
        for (chain = 0; chain < 6; chain++)
            op(&m, VFPU_FNMSUB, 30 + chain, chain + block % 3, 24 + chain, 8, FULL_MASK);
        for (chain = 0; chain < 6; chain++)
            op(&m, VFPU_FMADD, 36 + chain, 24 + chain, 30 + chain, 24 + chain, FULL_MASK);

        for (chain = 0; chain < 6; chain++)
            op(&m, VFPU_FRSQRTE, 24 + chain, 11 + (chain + block) % 5, 0, 0, FULL_MASK);
        for (chain = 0; chain < 6; chain++)
            op(&m, VFPU_FMUL, 30 + chain, 11 + (chain + block) % 5, 9, 0, FULL_MASK);
        for (chain = 0; chain < 6; chain++)
            op(&m, VFPU_FMUL, 42 + chain, 24 + chain, 24 + chain, 0, FULL_MASK);
        for (chain = 0; chain < 6; chain++)
            op(&m, VFPU_FNMSUB, 30 + chain, 30 + chain, 42 + chain, 10, FULL_MASK);
        for (chain = 0; chain < 6; chain++)
            op(&m, VFPU_FMUL, 42 + chain, 24 + chain, 30 + chain, 0, random_below(4) ? FULL_MASK : random_mask());
        for (chain = 0; chain < 6; chain += 2)
            store(&m, 36 + chain);

        /* Random traffic, estimates reading FMA results and the reverse */
        for (step = 0; step < 30; step++) {
            int dst = 48 + (int)random_below(16);
            int choice = (int)random_below(3);
            uint32_t mask = random_below(4) ? FULL_MASK : random_mask();

            if (choice == 0)
                op_drawn(&m, VFPU_FRECPE + (int)random_below(2), dst, 16, 48, 0, 1, 0, 1, mask);
            else
                op_drawn(&m, random_arithmetic_opcode(), dst, 0, 64, 0, 24, 0, 48, mask);
        }
        ring_read(&m, XFLAGS);
    }
    finish_case(&m);
}

int main(int argc, char **argv)
{
    if (argc != 2) {
        fprintf(stderr, "usage: gen_cases OUTPUT_FOLDER\n");
        return 2;
    }
    output_folder = argv[1];

    case_arith();
    case_specials("specials", VFPU_BASE);
    subnormal_program("subnormal", 0);
    subnormal_program("ftz", 1);
    case_convert_compare();
    case_reserved("reserved", VFPU_BASE);
    case_dependency();
    case_loadstore();

    case_specials("specials_final", VFPU_FINAL);
    case_reserved("reserved_final", VFPU_FINAL);
    case_estimate_specials();
    case_estimate_tables();
    case_estimate_subnormal();
    case_estimate_mixed();
    return 0;
}
