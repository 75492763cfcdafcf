# ECO 1: vclk duty cycle, on the routed layout of release 1.1
# Each line resizes one cell: resize INSTANCE OLD_MASTER NEW_MASTER.
# The comment gives the cell's sinks and the high-phase change that the resize brings them
# at ss/tt/ff in ps, timed on the base's extraction at each corner with the other changes in
# place (make clock-trials).

# Level-0 inverters over gate copies
# A clkinv_8 gives the gate copies a slower input edge, and an sdlclkp_4's rise minus fall
# delay falls as its input slew grows, most at ss (doc/clock_cells.txt). The gate-copy
# branches, which lost most at ss, so gain far more there than at tt or ff.
resize vclk_level0_6    clkinv_16 clkinv_8   # 61 sinks, 39 behind gate copies, +21/+4/+0
resize vclk_level0_10   clkinv_16 clkinv_8   # 90 sinks, 90 behind gate copies, +32/+10/+6
resize vclk_level0_12   clkinv_16 clkinv_8   # 74 sinks, 74 behind gate copies, +30/+8/+5
resize vclk_level0_14   clkinv_16 clkinv_8   # 55 sinks, 55 behind gate copies, +30/+9/+2
resize vclk_level0_16   clkinv_16 clkinv_8   # 69 sinks, 63 behind gate copies, +25/+7/+1
resize vclk_level0_18   clkinv_16 clkinv_8   # 83 sinks, 82 behind gate copies, +32/+10/+6
resize vclk_level0_31   clkinv_16 clkinv_8   # 49 sinks, 44 behind gate copies, +24/+7/+2
resize vclk_level0_32   clkinv_16 clkinv_8   # 64 sinks, 55 behind gate copies, +24/+7/+2
resize vclk_level0_33   clkinv_16 clkinv_8   # 52 sinks, 52 behind gate copies, +25/+7/+0
resize vclk_level0_34   clkinv_16 clkinv_8   # 50 sinks, 50 behind gate copies, +30/+9/+6
resize vclk_level0_35   clkinv_16 clkinv_8   # 62 sinks, 62 behind gate copies, +36/+11/+5
resize vclk_level0_36   clkinv_16 clkinv_8   # 27 sinks, 27 behind gate copies, +23/+5/+2
resize vclk_level0_37   clkinv_16 clkinv_8   # 18 sinks, 17 behind gate copies, +31/+9/+1
resize vclk_level0_43   clkinv_16 clkinv_8   # 62 sinks, 62 behind gate copies, +26/+8/+3
resize vclk_level0_44   clkinv_16 clkinv_8   # 71 sinks, 71 behind gate copies, +25/+8/+2

# Level-0 inverters over mixed or free leaves
# The same slower edge lengthens the clkbuf leaves' high phase at ss, where their
# clusters still reached the low end of the window.
resize vclk_level0_26   clkinv_16 clkinv_8   # 145 sinks, 17 behind gate copies, +19/+2/-2
resize vclk_level0_29   clkinv_16 clkinv_8   # 89 sinks, 37 behind gate copies, +20/+4/+0
resize vclk_level0_30   clkinv_16 clkinv_8   # 144 sinks, 33 behind gate copies, +22/+4/+0
resize vclk_level0_38   clkinv_16 clkinv_8   # 76 sinks, 0 behind gate copies, +11/+2/+4

# Lightly loaded leaf buffers
# At these light loads a clkbuf_16's falling edge trails its rising edge by more than a
# clkbuf_8's or a clkbuf_4's does at every corner (doc/clock_cells.txt), so the small
# leaves took high phase everywhere.
resize vclk_leaf_122    clkbuf_8  clkbuf_16  # 11 sinks, +25/+15/+10
resize vclk_leaf_201    clkbuf_8  clkbuf_16  # 12 sinks, +24/+14/+12
resize vclk_leaf_202    clkbuf_8  clkbuf_16  # 8 sinks, +20/+12/+9
resize vclk_leaf_203    clkbuf_8  clkbuf_16  # 9 sinks, +21/+13/+10
resize vclk_leaf_204    clkbuf_4  clkbuf_16  # 2 sinks, +31/+16/+11
resize vclk_leaf_205    clkbuf_4  clkbuf_16  # 1 sink, +27/+14/+10
resize vclk_leaf_206    clkbuf_4  clkbuf_8   # 1 sink, +15/+8/+6
resize vclk_leaf_207    clkbuf_8  clkbuf_16  # 2 sinks, +19/+11/+7
resize vclk_leaf_208    clkbuf_4  clkbuf_16  # 1 sink, +27/+14/+10
resize vclk_leaf_209    clkbuf_4  clkbuf_16  # 1 sink, +30/+15/+10
resize vclk_leaf_210    clkbuf_8  clkbuf_16  # 11 sinks, +23/+14/+10
resize vclk_leaf_211    clkbuf_8  clkbuf_16  # 10 sinks, +23/+13/+10
