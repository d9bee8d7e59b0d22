Pinite-TEQ
==========

Pinite-TEQ is the quad-diversity turbo demodulator of the troposcatter modem,
built as one flat block for sky130 at 75 MHz. It aligns four diversity lanes,
runs two or three soft-interference-cancellation passes over every 256-symbol
block together with the turbo decoder, and sends extrinsic LLRs east.

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   verification
   scan
   design_review
   own_checks
   integration
