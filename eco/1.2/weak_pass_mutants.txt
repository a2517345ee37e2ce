# Mutants of the weak-pass logic: name@RTL text@replacement
no_acquisition_clear@      weak_pass <= 1'b0;@      weak_pass <= weak_pass;
no_good_clear@      weak_pass <= !magnitude_ok;@      weak_pass <= weak_pass || !magnitude_ok;
lock_always_kept@  assign lock_kept = magnitude_ok || !weak_pass;@  assign lock_kept = 1'b1;
