===================================
Loop slack of the recursion engines
===================================

The worst setup slack of each engine's forward and backward recursion
loop comes from flat timing at SS in func mode, with core_clk at
666 ps and every tile's netlist and extracted parasitics linked into
the top. A loop is the set of paths that start and end on one state
register. The inputs are given in the following table, from run r30.

=====  ============================================  ================================================
Level  Netlist                                       Parasitics
=====  ============================================  ================================================
top    build/signoff/bcjr_top_g1500/layout/final.v   build/signoff/bcjr_top_g1500/parasitics/SS.spef
tile   build/signoff/bcjr_tile_g1500/layout/final.v  build/signoff/bcjr_tile_g1500/parasitics/SS.spef
=====  ============================================  ================================================

The loops are given in the following table.

==========  ========  ==========  ================================  ================================
Engine      Loop      Slack (ps)  Startpoint                        Endpoint
==========  ========  ==========  ================================  ================================
u_tile[0]   forward   21.5        ``u_forward.metric[10]$_DFF_P_``  ``u_forward.metric[16]$_DFF_P_``
u_tile[0]   backward  22.3        ``u_backward.metric[0]$_DFF_P_``  ``u_backward.metric[7]$_DFF_P_``
u_tile[1]   forward   21.5        ``u_forward.metric[10]$_DFF_P_``  ``u_forward.metric[16]$_DFF_P_``
u_tile[1]   backward  22.3        ``u_backward.metric[0]$_DFF_P_``  ``u_backward.metric[7]$_DFF_P_``
u_tile[2]   forward   21.5        ``u_forward.metric[10]$_DFF_P_``  ``u_forward.metric[16]$_DFF_P_``
u_tile[2]   backward  22.3        ``u_backward.metric[0]$_DFF_P_``  ``u_backward.metric[7]$_DFF_P_``
u_tile[3]   forward   21.5        ``u_forward.metric[10]$_DFF_P_``  ``u_forward.metric[16]$_DFF_P_``
u_tile[3]   backward  22.3        ``u_backward.metric[0]$_DFF_P_``  ``u_backward.metric[7]$_DFF_P_``
u_tile[4]   forward   21.5        ``u_forward.metric[10]$_DFF_P_``  ``u_forward.metric[16]$_DFF_P_``
u_tile[4]   backward  22.3        ``u_backward.metric[0]$_DFF_P_``  ``u_backward.metric[7]$_DFF_P_``
u_tile[5]   forward   21.5        ``u_forward.metric[10]$_DFF_P_``  ``u_forward.metric[16]$_DFF_P_``
u_tile[5]   backward  22.3        ``u_backward.metric[0]$_DFF_P_``  ``u_backward.metric[7]$_DFF_P_``
u_tile[6]   forward   21.5        ``u_forward.metric[10]$_DFF_P_``  ``u_forward.metric[16]$_DFF_P_``
u_tile[6]   backward  22.3        ``u_backward.metric[0]$_DFF_P_``  ``u_backward.metric[7]$_DFF_P_``
u_tile[7]   forward   21.5        ``u_forward.metric[10]$_DFF_P_``  ``u_forward.metric[16]$_DFF_P_``
u_tile[7]   backward  22.3        ``u_backward.metric[0]$_DFF_P_``  ``u_backward.metric[7]$_DFF_P_``
u_tile[8]   forward   21.5        ``u_forward.metric[10]$_DFF_P_``  ``u_forward.metric[16]$_DFF_P_``
u_tile[8]   backward  22.3        ``u_backward.metric[0]$_DFF_P_``  ``u_backward.metric[7]$_DFF_P_``
u_tile[9]   forward   21.5        ``u_forward.metric[10]$_DFF_P_``  ``u_forward.metric[16]$_DFF_P_``
u_tile[9]   backward  22.3        ``u_backward.metric[0]$_DFF_P_``  ``u_backward.metric[7]$_DFF_P_``
u_tile[10]  forward   21.5        ``u_forward.metric[10]$_DFF_P_``  ``u_forward.metric[16]$_DFF_P_``
u_tile[10]  backward  22.3        ``u_backward.metric[0]$_DFF_P_``  ``u_backward.metric[7]$_DFF_P_``
u_tile[11]  forward   21.5        ``u_forward.metric[10]$_DFF_P_``  ``u_forward.metric[16]$_DFF_P_``
u_tile[11]  backward  22.3        ``u_backward.metric[0]$_DFF_P_``  ``u_backward.metric[7]$_DFF_P_``
==========  ========  ==========  ================================  ================================

The worst of the 24 loops has 21.5 ps of slack.
