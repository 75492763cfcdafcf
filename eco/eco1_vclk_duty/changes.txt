resize vclk_leaf_122 clkbuf_8 clkbuf_16
resize vclk_leaf_201 clkbuf_8 clkbuf_16
resize vclk_leaf_202 clkbuf_8 clkbuf_16
resize vclk_leaf_203 clkbuf_8 clkbuf_16
resize vclk_leaf_204 clkbuf_4 clkbuf_16
resize vclk_leaf_205 clkbuf_4 clkbuf_16
resize vclk_leaf_206 clkbuf_4 clkbuf_8
resize vclk_leaf_207 clkbuf_8 clkbuf_16
resize vclk_leaf_208 clkbuf_4 clkbuf_16
resize vclk_leaf_209 clkbuf_4 clkbuf_16
resize vclk_leaf_210 clkbuf_8 clkbuf_16
resize vclk_leaf_211 clkbuf_8 clkbuf_16
resize vclk_level0_10 clkinv_16 clkinv_8
resize vclk_level0_12 clkinv_16 clkinv_8
resize vclk_level0_14 clkinv_16 clkinv_8
resize vclk_level0_16 clkinv_16 clkinv_8
resize vclk_level0_18 clkinv_16 clkinv_8
resize vclk_level0_26 clkinv_16 clkinv_8
resize vclk_level0_29 clkinv_16 clkinv_8
resize vclk_level0_30 clkinv_16 clkinv_8
resize vclk_level0_31 clkinv_16 clkinv_8
resize vclk_level0_32 clkinv_16 clkinv_8
resize vclk_level0_33 clkinv_16 clkinv_8
resize vclk_level0_34 clkinv_16 clkinv_8
resize vclk_level0_35 clkinv_16 clkinv_8
resize vclk_level0_36 clkinv_16 clkinv_8
resize vclk_level0_37 clkinv_16 clkinv_8
resize vclk_level0_38 clkinv_16 clkinv_8
resize vclk_level0_43 clkinv_16 clkinv_8
resize vclk_level0_44 clkinv_16 clkinv_8
resize vclk_level0_6 clkinv_16 clkinv_8
