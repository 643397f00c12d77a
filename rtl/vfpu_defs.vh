// Width of a lane's wide intermediate, as held in the ordering queue. From the top:
// rounding mode [90:88], sign [87], exponent of sum bit 75 [86:77] (two's complement,
// unbounded), unnormalized sum [76:1], sticky [0].
`define VFPU_INTER_W 91
