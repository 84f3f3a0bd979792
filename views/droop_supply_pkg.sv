// Droop monitor supply for simulation

package droop_supply_pkg;

  // Core supply seen by the monitor, in mV
  int supply_mv = 1200;

endpackage
