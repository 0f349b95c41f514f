rtl.patch is `git diff -- rtl` taken with the ECO's edits in rtl/, which were
then reverted. `make eco-rtl` applies it to a copy in build/eco/rtl/.
