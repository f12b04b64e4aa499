rtl.patch
model.patch
testbench.patch
