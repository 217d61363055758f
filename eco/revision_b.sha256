d5d20db3787ddbdc7e8852533a912ee8bdfab465fcae9acc67f0621b7903c964  nlc.def
f73d8e78066f4fb00f2cc55a23c749a01fede0458316e99a4dfa10facda8c8d5  nlc.v
