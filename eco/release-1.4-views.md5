81be852e07ad19988ae8faecccacdb83  pdcch_tx.lef
5ac3e8e943c31dc3c8671a695b621623  pdcch_tx_func.sdc
66fe7bc81ce7d8ecce3a69a40a80a580  pdcch_tx_shift.sdc
58966228a855bd9e2c84dabde23d9ddd  pdcch_tx_capture.sdc
c6684f912bcda6319376e8178ed5144f  pdcch_tx_at_speed.sdc
