{
 "change": "spares_exhausted",
 "changed": [],
 "new_registers": [],
 "gates": [
  {
   "name": "x0",
   "cell": "XOR2xp5_ASAP7_75t_R",
   "inputs": {
    "A": {
     "existing": "_021106_"
    },
    "B": {
     "existing": "_021107_"
    }
   },
   "output": {
    "Y": {
     "new": "eco_x0"
    }
   }
  },
  {
   "name": "x1",
   "cell": "XOR2xp5_ASAP7_75t_R",
   "inputs": {
    "A": {
     "existing": "_021106_"
    },
    "B": {
     "existing": "_021107_"
    }
   },
   "output": {
    "Y": {
     "new": "eco_x1"
    }
   }
  },
  {
   "name": "x2",
   "cell": "XOR2xp5_ASAP7_75t_R",
   "inputs": {
    "A": {
     "existing": "_021106_"
    },
    "B": {
     "existing": "_021107_"
    }
   },
   "output": {
    "Y": {
     "new": "eco_x2"
    }
   }
  },
  {
   "name": "x3",
   "cell": "XOR2xp5_ASAP7_75t_R",
   "inputs": {
    "A": {
     "existing": "_021106_"
    },
    "B": {
     "existing": "_021107_"
    }
   },
   "output": {
    "Y": {
     "new": "eco_x3"
    }
   }
  },
  {
   "name": "x4",
   "cell": "XOR2xp5_ASAP7_75t_R",
   "inputs": {
    "A": {
     "existing": "_021106_"
    },
    "B": {
     "existing": "_021107_"
    }
   },
   "output": {
    "Y": {
     "new": "eco_x4"
    }
   }
  },
  {
   "name": "x5",
   "cell": "XOR2xp5_ASAP7_75t_R",
   "inputs": {
    "A": {
     "existing": "_021106_"
    },
    "B": {
     "existing": "_021107_"
    }
   },
   "output": {
    "Y": {
     "new": "eco_x5"
    }
   }
  },
  {
   "name": "x6",
   "cell": "XOR2xp5_ASAP7_75t_R",
   "inputs": {
    "A": {
     "existing": "_021106_"
    },
    "B": {
     "existing": "_021107_"
    }
   },
   "output": {
    "Y": {
     "new": "eco_x6"
    }
   }
  },
  {
   "name": "x7",
   "cell": "XOR2xp5_ASAP7_75t_R",
   "inputs": {
    "A": {
     "existing": "_021106_"
    },
    "B": {
     "existing": "_021107_"
    }
   },
   "output": {
    "Y": {
     "new": "eco_x7"
    }
   }
  }
 ],
 "flops": [],
 "sinks": []
}
