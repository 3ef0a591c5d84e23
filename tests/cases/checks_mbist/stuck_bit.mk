# wrong on purpose: bit 41 of semaphore bank 1 in slice 7 (macro 22) is stuck at one, so MBIST must fail
MBIST_ARGUMENTS := +stuck_macro=22 +stuck_bit=41 +stuck_value=1
