Four-state reset test
=====================

``make reset-x`` runs ``tb/vpu_reset_x_tb.sv`` on the RTL in the simulator's
four-state mode, with the kit's cell and SRAM models and no specify blocks. It
applies both resets for their minimum lengths, releases them and then watches
every control output of ``vpu_top`` (``sb_ready``, ``sb_release``,
``sb_replay``, ``rs_valid``, ``rs_last``, ``rs_ok``, the AXI ready and valid
signals and ``fault_*``) for a few hundred cycles with the data inputs left
unknown::

    RESET-X PASS

It takes under a second. The same bench with both resets held inactive from
the start fails, as it should::

    RESET-X FAIL: control outputs unknown in 442 cycles
    unknown control output at 61000: 0xxxxxxxxxx0xxxxxxx

The first version of the command kept the SRAM models' specify blocks, whose
zero-delay hold checks printed warnings at every clock edge without changing the
result; they are now left out.
