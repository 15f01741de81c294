s/nodes_tested <= nodes_tested + 32'(tested_q);/nodes_tested <= (nodes_tested + 32'(tested_q)) \& ~32'h1000;/
