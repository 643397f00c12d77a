/* Reference model of one vfpu lane */
#ifndef VFPU_REF_H
#define VFPU_REF_H

#include <stdint.h>

/* Opcodes */
#define VFPU_FMADD   0
#define VFPU_FMSUB   1
#define VFPU_FNMSUB  2
#define VFPU_FNMADD  3
#define VFPU_FADD    4
#define VFPU_FSUB    5
#define VFPU_FMUL    6
#define VFPU_FCMPEQ  7
#define VFPU_FCMPLT  8
#define VFPU_FCMPLE  9
#define VFPU_FCVTWS  10
#define VFPU_FCVTSW  11
#define VFPU_LOAD    12
#define VFPU_STORE   13
#define VFPU_FRECPE  14
#define VFPU_FRSQRTE 15

/* Rounding modes (CTRL.rm) */
#define VFPU_RNE 0
#define VFPU_RTZ 1
#define VFPU_RDN 2
#define VFPU_RUP 3
#define VFPU_RMM 4

/* Flags */
#define VFPU_NV 0x10u
#define VFPU_DZ 0x08u
#define VFPU_OF 0x04u
#define VFPU_UF 0x02u
#define VFPU_NX 0x01u

#define VFPU_DEFAULT_NAN 0x7FC00000u

/* Revisions */
#define VFPU_BASE  0
#define VFPU_FINAL 1

#define VFPU_SEED_ENTRIES 128

/*
 * Result of one lane. LOAD and STORE are not lane ops and give 0 with no
 * flags. The lane mask is applied by the caller. FRECPE and FRSQRTE give the
 * default NaN with NV unless final_revision is VFPU_FINAL.
 */
uint32_t vfpu_ref_lane(int opcode, uint32_t a, uint32_t b, uint32_t c,
                       int rm, int ftz, int final_revision, uint32_t *flags);

/*
 * Seed tables of FRECPE (index f[22:16]) and FRSQRTE (index {exponent[0],
 * f[22:17]}), of the normalized operand. The model fills its own copy on
 * first use, so a caller that runs the lane in several threads calls this
 * once before they start.
 */
void vfpu_ref_seed_tables(uint8_t reciprocal[VFPU_SEED_ENTRIES], uint8_t root[VFPU_SEED_ENTRIES]);

#endif
