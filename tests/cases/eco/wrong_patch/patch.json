{
 "change": "wrong_patch",
 "changed": [
  "u_copier.settle[0]"
 ],
 "new_registers": [],
 "gone_registers": [],
 "gates": [
  {
   "name": "p0",
   "cell": "INVx1_ASAP7_75t_R",
   "inputs": {
    "A": {
     "existing": "_010645_"
    }
   },
   "output": {
    "Y": {
     "new": "eco_n1"
    }
   }
  },
  {
   "name": "p1",
   "cell": "INVx1_ASAP7_75t_R",
   "inputs": {
    "A": {
     "existing": "net5661"
    }
   },
   "output": {
    "Y": {
     "new": "eco_n2"
    }
   }
  },
  {
   "name": "p2",
   "cell": "OAI21xp5_ASAP7_75t_R",
   "inputs": {
    "A1": {
     "new": "eco_n1"
    },
    "A2": {
     "existing": "_009384_"
    },
    "B": {
     "new": "eco_n2"
    }
   },
   "output": {
    "Y": {
     "new": "eco_n3"
    }
   }
  },
  {
   "name": "p3",
   "cell": "OAI21xp5_ASAP7_75t_R",
   "inputs": {
    "A1": {
     "existing": "_026907_"
    },
    "A2": {
     "existing": "_037617_"
    },
    "B": {
     "new": "eco_n3"
    }
   },
   "output": {
    "Y": {
     "new": "eco_n4"
    }
   }
  }
 ],
 "flops": [],
 "sinks": [
  {
   "instance": "u_copier.settle[0]$_SDFFE_PP0P_",
   "pin": "D",
   "net": {
    "new": "eco_n4"
   }
  }
 ],
 "internal_points": [
  {
   "loads": 1,
   "nets": [
    "_037800_"
   ]
  }
 ],
 "patched_points": []
}
