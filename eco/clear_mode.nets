# Nets of the 1.3 top that the masked-clear fix taps or cuts
_00365_
_00429_
_00430_
_00431_
_00432_
_06419_
net3029
net3060
net6219
spare_c19_flop.scan_q
spare_c19_low
spare_c31_low
