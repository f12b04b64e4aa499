rtl.patch
testbench.patch
