Power breakdown of sign-off run signoff-7
=========================================

Written by ``scripts/power_report.py`` from the run's power table, activity and
final netlist; ``make power-report`` writes it again.

Power by class, 76.23 mW in all

=========================  =========  =====  =====
class                      instances  mW     share
=========================  =========  =====  =====
clock buffers and muxes    4,937      27.53  36.1%
registers on a free clock  5,315      22.30  29.3%
clock gates                3,263      7.82   10.3%
registers behind a gate    17,656     7.82   10.3%
pads                       60         6.06   8.0% 
logic                      80,285     4.65   6.1% 
SRAMs                      11         0.05   0.1% 
droop monitor              1          0.00   0.0% 
=========================  =========  =====  =====

Clock trees, mW

====  ===========  ====  ============  =========================  =======================
tree  tree buffer  gate  gated buffer  registers on a free clock  registers behind a gate
====  ===========  ====  ============  =========================  =======================
core  23.45        7.82  1.31          17.67                      7.82                   
ref   2.73         0.00  0.00          4.60                       0.00                   
spi   0.03         0.00  0.00          0.03                       0.00                   
====  ===========  ====  ============  =========================  =======================

====  =========================  =======================  ===========
tree  registers on a free clock  registers behind a gate  clock gates
====  =========================  =======================  ===========
core  2,826                      17,656                   3,263      
ref   2,395                      0                        0          
spi   94                         0                        0          
====  =========================  =======================  ===========

Units (N stands for the four copies), mW; clock buffers and logic outside named units are left out

===============  ===========  =========================  =======================  =====  =====  ====
unit             clock gates  registers on a free clock  registers behind a gate  logic  SRAMs  all 
===============  ===========  =========================  =======================  =====  =====  ====
u_array          1.52         4.65                       2.41                     0.00   0.00   8.58
u_fbufN          0.85         5.54                       0.03                     0.00   0.04   6.46
u_macN           0.70         5.35                       0.08                     0.00   0.00   6.14
u_egressN        1.97         0.87                       2.75                     0.00   0.00   5.58
u_tsu            0.44         1.29                       2.28                     0.00   0.00   4.01
u_ingressN       0.95         1.04                       0.10                     0.00   0.00   2.10
u_classifier     0.75         0.91                       0.00                     0.00   0.00   1.67
u_ctx_store      0.00         0.99                       0.00                     0.00   0.01   1.00
u_xbar           0.00         0.99                       0.00                     0.00   0.00   0.99
u_regs           0.59         0.10                       0.18                     0.00   0.00   0.86
u_fwd_table      0.00         0.22                       0.00                     0.00   0.00   0.22
u_droop_ctl      0.00         0.21                       0.00                     0.00   0.00   0.22
u_spi            0.03         0.07                       0.00                     0.00   0.00   0.11
u_dp_rst_sync    0.00         0.01                       0.00                     0.00   0.00   0.01
u_ref_rst_sync   0.00         0.00                       0.00                     0.00   0.00   0.00
u_bank_rst_sync  0.00         0.00                       0.00                     0.00   0.00   0.00
===============  ===========  =========================  =======================  =====  =====  ====

Largest free-running register groups, with their output toggles per clock toggle

============================================  ====  ====  =====  ==========================
registers                                     tree  bits  mW     Q toggles per clock toggle
============================================  ====  ====  =====  ==========================
u_core/u_macN/u_rx_fifo/memory[][]            ref   1440  2.509  0.0009                    
u_core/u_fbufN/slot_readers_q[]               core  256   1.630  0.0000                    
u_core/u_array/g_cell[].u_cell/immediate_q[]  core  128   0.901  0.0398                    
u_core/u_array/g_cell[].u_cell/write_q[]      core  128   0.856  0.0173                    
u_core/u_xbar/xb_data[]                       core  128   0.837  0.0049                    
u_core/u_tsu/time_q[]                         core  96    0.808  0.1296                    
u_core/u_fbufN/ram_wdata_q[]                  core  128   0.804  0.0049                    
u_core/u_fbufN/u_ram_hi/rdata_q[]             core  128   0.651  0.0011                    
u_core/u_fbufN/u_ram_lo/rdata_q[]             core  128   0.644  0.0014                    
u_core/u_array/load_data[]                    core  80    0.508  0.0018                    
u_core/u_array/g_cell[].u_cell/a_select_q[]   core  64    0.419  0.0211                    
u_core/u_fbufN/slot_done_q[]                  core  64    0.411  0.0000                    
u_core/u_tsu/next_edge_q[]                    core  64    0.411  0.0000                    
u_core/u_ctx_store/u_ram_b/rdata_q[]          core  64    0.411  0.0000                    
u_core/u_ctx_store/u_ram_a/rdata_q[]          core  64    0.405  0.0022                    
============================================  ====  ====  =====  ==========================

SRAMs: power from their access counts against the power that sign-off gives

=========================  ===========  ==========  ===============  ============
SRAM                       writes / us  reads / us  from counts, uW  sign-off, uW
=========================  ===========  ==========  ===============  ============
u_ctx_store/u_ram_a/u_ram  0.03         1.75        88.6             3.6         
u_ctx_store/u_ram_b/u_ram  0.03         1.75        88.6             3.1         
u_fbuf0/u_ram_hi/u_ram     0.76         0.76        45.3             5.2         
u_fbuf0/u_ram_lo/u_ram     0.98         0.98        58.5             5.7         
u_fbuf1/u_ram_hi/u_ram     0.76         0.76        45.3             5.5         
u_fbuf1/u_ram_lo/u_ram     0.98         0.98        58.5             6.0         
u_fbuf2/u_ram_hi/u_ram     0.76         0.76        45.3             5.1         
u_fbuf2/u_ram_lo/u_ram     0.98         0.98        58.5             5.5         
u_fbuf3/u_ram_hi/u_ram     0.76         0.76        45.3             5.2         
u_fbuf3/u_ram_lo/u_ram     0.98         0.98        58.5             5.8         
u_fwd_table/u_ram/u_ram    0.00         0.44        11.5             0.3         
all                                                 603.9            51.1        
=========================  ===========  ==========  ===============  ============

