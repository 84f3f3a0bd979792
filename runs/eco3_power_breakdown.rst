Power breakdown of sign-off run signoff-20
==========================================

Written by ``scripts/power_report.py`` from the run's power table, activity and
final netlist; ``make power-report`` writes it again.

Power by class, 52.68 mW in all

=========================  =========  =====  =====
class                      instances  mW     share
=========================  =========  =====  =====
clock buffers and muxes    4,750      19.46  36.9%
registers on a free clock  2,673      12.63  24.0%
pads                       60         6.06   11.5%
clock gates                2,449      5.53   10.5%
logic                      78,350     4.59   8.7% 
registers behind a gate    20,304     4.37   8.3% 
SRAMs                      11         0.04   0.1% 
droop monitor              1          0.00   0.0% 
=========================  =========  =====  =====

Clock trees, mW

====  ===========  ====  ============  =========================  =======================
tree  tree buffer  gate  gated buffer  registers on a free clock  registers behind a gate
====  ===========  ====  ============  =========================  =======================
core  17.77        5.50  0.20          10.52                      4.29                   
ref   1.46         0.02  0.01          2.09                       0.08                   
spi   0.02         0.00  0.00          0.03                       0.00                   
====  ===========  ====  ============  =========================  =======================

====  =========================  =======================  ===========
tree  registers on a free clock  registers behind a gate  clock gates
====  =========================  =======================  ===========
core  1,626                      18,862                   2,417      
ref   953                        1,442                    32         
spi   94                         0                        0          
====  =========================  =======================  ===========

Units (N stands for the four copies), mW; clock buffers and logic outside named units are left out

===============  ===========  =========================  =======================  =====  =====  ====
unit             clock gates  registers on a free clock  registers behind a gate  logic  SRAMs  all 
===============  ===========  =========================  =======================  =====  =====  ====
u_array          1.09         4.14                       2.43                     0.00   0.00   7.65
u_macN           0.25         2.84                       0.16                     0.00   0.00   3.25
u_tsu            0.26         1.31                       1.28                     0.00   0.00   2.85
u_egressN        1.26         0.89                       0.11                     0.00   0.00   2.27
u_fbufN          0.94         1.03                       0.08                     0.00   0.03   2.08
u_ingressN       0.71         0.85                       0.10                     0.00   0.00   1.66
u_classifier     0.53         0.91                       0.00                     0.00   0.00   1.45
u_regs           0.40         0.10                       0.16                     0.00   0.00   0.66
u_droop_ctl      0.00         0.21                       0.00                     0.00   0.00   0.22
u_ctx_store      0.01         0.17                       0.02                     0.00   0.01   0.20
u_spi            0.02         0.07                       0.00                     0.00   0.00   0.10
u_xbar           0.05         0.03                       0.02                     0.00   0.00   0.10
u_fwd_table      0.00         0.02                       0.00                     0.00   0.00   0.02
u_dp_rst_sync    0.00         0.01                       0.00                     0.00   0.00   0.01
u_ref_rst_sync   0.00         0.00                       0.00                     0.00   0.00   0.00
u_bank_rst_sync  0.00         0.00                       0.00                     0.00   0.00   0.00
===============  ===========  =========================  =======================  =====  =====  ====

Largest free-running register groups, with their output toggles per clock toggle

=============================================  ====  ====  =====  ==========================
registers                                      tree  bits  mW     Q toggles per clock toggle
=============================================  ====  ====  =====  ==========================
u_core/u_array/g_cell[].u_cell/immediate_q[]   core  128   0.901  0.0398                    
u_core/u_array/g_cell[].u_cell/write_q[]       core  128   0.866  0.0173                    
u_core/u_tsu/time_q[]                          core  96    0.827  0.1296                    
u_core/u_array/g_cell[].u_cell/a_select_q[]    core  64    0.417  0.0211                    
u_core/u_tsu/next_edge_q[]                     core  64    0.411  0.0000                    
u_core/u_fbufN/slot_done_q[]                   core  64    0.410  0.0000                    
u_core/u_macN/u_rx/crc_q[]                     ref   128   0.352  0.1407                    
u_core/u_macN/u_tx/crc_q[]                     ref   128   0.338  0.1367                    
u_core/u_macN/u_tx/word_q[]                    ref   120   0.272  0.0630                    
u_core/u_array/g_cell[].u_cell/b_select_q[]    core  32    0.223  0.0300                    
u_core/u_macN/u_rx/word_q[]                    ref   128   0.223  0.0081                    
u_core/u_array/g_cell[].u_cell/flag_write_q[]  core  32    0.207  0.0030                    
u_core/u_array/g_cell[].u_cell/eq[]            core  32    0.207  0.0000                    
u_core/u_array/g_cell[].u_cell/lt[]            core  32    0.205  0.0000                    
u_core/u_fbufN/ram_addr_q[]                    core  32    0.164  0.0018                    
=============================================  ====  ====  =====  ==========================

SRAMs: power from their access counts against the power that sign-off gives

=========================  ===========  ==========  ===============  ============
SRAM                       writes / us  reads / us  from counts, uW  sign-off, uW
=========================  ===========  ==========  ===============  ============
u_ctx_store/u_ram_a/u_ram  0.03         1.75        88.6             3.3         
u_ctx_store/u_ram_b/u_ram  0.03         1.75        88.6             3.1         
u_fbuf0/u_ram_hi/u_ram     0.76         0.76        45.3             3.5         
u_fbuf0/u_ram_lo/u_ram     0.98         0.98        58.5             4.0         
u_fbuf1/u_ram_hi/u_ram     0.76         0.76        45.3             2.7         
u_fbuf1/u_ram_lo/u_ram     0.98         0.98        58.5             3.2         
u_fbuf2/u_ram_hi/u_ram     0.76         0.76        45.3             3.5         
u_fbuf2/u_ram_lo/u_ram     0.98         0.98        58.5             4.0         
u_fbuf3/u_ram_hi/u_ram     0.76         0.76        45.3             3.5         
u_fbuf3/u_ram_lo/u_ram     0.98         0.98        58.5             4.0         
u_fwd_table/u_ram/u_ram    0.00         0.44        11.5             0.3         
all                                                 603.9            35.2        
=========================  ===========  ==========  ===============  ============

