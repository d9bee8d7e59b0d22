Generated files
===============

``pinite_teq_west_pins.csv`` is written by ``flow/scripts/pins.tcl`` in
``make floorplan`` and copied here unchanged by ``make pin-order``. Don't edit
it by hand. Sign-off compares it with the file that the floorplan writes.
