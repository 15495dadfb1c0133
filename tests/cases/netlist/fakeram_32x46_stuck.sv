// ---------------------------------------------------------------------------
// fakeram_32x46_stuck.sv  Tag macro model with one stuck cell
// ---------------------------------------------------------------------------
`define STUCK_RAM_NAME  fakeram_32x46
`define STUCK_RAM_WORDS 32
`define STUCK_RAM_BITS  46
`include "fakeram_stuck.svh"
