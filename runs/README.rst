Run records
===========

``runs.csv`` is the table of the runs that decided something, one row a run, oldest first. The
records in this folder tell the cause and the fix of each.

============  ===========================================================================================
Column        Meaning
============  ===========================================================================================
run           the run's name, as the records use it
commit        the commit that the run built, or what was changed in a copy of it
stage         the last stage reached: synthesis, placement, route, final (fill and GDS), eco, or the
              sign-off configuration that judged it
wns_ps        worst setup slack at SS, from the flow's timing for flow stages, the ECO's own timing for
              ECOs, and the sign-off slack check for sign-off rows; ideal clocks for synthesis rows
tns_ps        total negative setup slack at SS, from the same timer
hold_ps       worst hold slack at FF, from the same timer
overflow      global routing overflow after the router's last extra iteration, in tracks (the
              congestion report's total); empty where the run did not route globally (synthesis,
              placement, the ECOs' incremental routing) or where it was not read
drc           router violations after detailed routing
area_um2      rows up to the sixth whole sign-off run: the flow's design area, standard cells and
              the 17 SRAM macros (6,249.9 um2); later rows: sign-off's cell area, standard cells only.
              Synthesis rows give synthesis's own area, which counts the macros too. Empty where the
              run did not report it
cells         placed instances, or synthesis's cell count, which counts the 17 macros (80,348 for the
              release, 80,331 without them as sign-off's size check counts)
note          what the run showed
============  ===========================================================================================

``signoff.csv`` holds the figures that ``signoff run --record`` writes and that the record check
compares at each later run.
