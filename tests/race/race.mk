# Control reset swept across an AXI ready edge, on a netlist of txeq_regs
