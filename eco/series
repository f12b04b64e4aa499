rtl.patch
