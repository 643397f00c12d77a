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

/*
 * Set in *flags, above the five exception flags, when the model has no
 * definition for the op. This is the case for FRECPE and FRSQRTE in the final
 * revision, whose seed tables are not yet specified. The lane then returns the
 * default NaN with NV, as in the base revision, and the caller must reject it.
 */
#define VFPU_REF_UNSPECIFIED 0x100u

#define VFPU_DEFAULT_NAN 0x7FC00000u

/*
 * Result of one lane. LOAD and STORE are not lane ops and give 0 with no
 * flags. The lane mask is applied by the caller.
 */
uint32_t vfpu_ref_lane(int opcode, uint32_t a, uint32_t b, uint32_t c,
                       int rm, int ftz, int final_revision, uint32_t *flags);

#endif
