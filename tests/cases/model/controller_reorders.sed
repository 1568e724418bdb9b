# model: messages
# expect: writes to one line performed out of order
# the memory side lets a demand write pass an older demand write to its address
s/j < k -> controller\[ch\]\.item\[j\]\.location != controller\[ch\]\.item\[k\]\.location end)/j < k -> (controller[ch].item[j].location != controller[ch].item[k].location | (controller[ch].item[j].kind = DEMAND_WRITE \& controller[ch].item[k].kind = DEMAND_WRITE)) end)/
