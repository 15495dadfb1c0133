// ---------------------------------------------------------------------------
// fakeram_256x128_stuck.sv  Data macro model with one stuck cell
// ---------------------------------------------------------------------------
`define STUCK_RAM_NAME  fakeram_256x128
`define STUCK_RAM_WORDS 256
`define STUCK_RAM_BITS  128
`include "fakeram_stuck.svh"
