# Spares that ECO 1 does not take, one a line with the reason
# A routing trial left a short at the pin, against a wire of the base that the ECO holds as it is.
spare_r2c9_nand2_0    Y reached only across clknet_3_4__leaf_lane2.clk_combine on M2
