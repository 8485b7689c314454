TXL documentation
=================

TXL is the transmit link layer of one coherent-link port, hardened once on ASAP7 with a seven-layer metal stack and placed four times in the socket.

.. toctree::
   :maxdepth: 1

   specification
   interface
   microarchitecture
   verification
   models
   flow
   integration
   release
   design_review
