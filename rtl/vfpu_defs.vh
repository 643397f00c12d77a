// Width of a lane's wide intermediate, as held in the ordering queue
`define VFPU_INTER_W 96
