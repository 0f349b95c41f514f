rtl.patch is `git diff -- rtl` taken with the ECO's edits in rtl/, which were
then reverted. `make eco-rtl` applies it to a copy in build/eco/rtl/.
tb.patch is `diff -u` of tb/rau_tb.sv against the ECO's bench, labelled a/ and b/ so
that it applies like rtl.patch, with `patch -p1` in a folder that holds a copy of tb/.
`make eco-tb` applies it to a copy in build/eco/tb/.
